# Synthesis of the top level with gatesyn, the partition as a black box.
#   gatesyn tools/synth_top.tcl DESIGN_JSON SDC OUT_DIR [QUAD_LIB QUAD_LEF]
# Run from the project root; RTL paths in the design JSON count from there.
# Before the partition's first layout (as in CI) its views are left out, and
# gatesyn guesses the timing at its pins.

lassign $argv design_json sdc_file out_dir quad_lib quad_lef
file mkdir $out_dir

# design list
set channel [open $design_json]
set design [read $channel]
close $channel
regexp {"top"\s*:\s*"([^"]+)"} $design -> top
regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> file_list
set rtl_files [regexp -all -inline {[^\s",]+} $file_list]

# libraries, the partition's slow view among them
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
if {$quad_lib ne ""} {
  read_liberty $quad_lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
if {$quad_lef ne ""} {
  read_lef $quad_lef
}

# Scan flops go in at layout, and the kit's scan and probe cells, latches and
# fill stay out of the netlist.
set_dont_use {
  sg13g2_sdf* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2
  sg13g2_dl* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers keep their names and polarity, so that the layout can be proved
# against the RTL register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Enables of wide registers become test-enabled clock gates.
set_reset_inputs rst_n
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8

read_rtl -top $top -blackbox rrf_quad {*}$rtl_files

read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort high -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/$top.v
