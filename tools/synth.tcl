# Synthesis of a hardened level with gatesyn.
#   gatesyn tools/synth.tcl DESIGN_JSON SDC OUT_DIR [EFFORT]
# Run from the project root; RTL paths in the design JSON count from there.

lassign $argv design_json sdc_file out_dir effort
if {$effort eq ""} {
  set effort high
}
file mkdir $out_dir
if {[info exists env(SYNTH_THREADS)]} {
  set_thread_count $env(SYNTH_THREADS)
}

# design list
set channel [open $design_json]
set design [read $channel]
close $channel
regexp {"top"\s*:\s*"([^"]+)"} $design -> top
regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> file_list
set rtl_files [regexp -all -inline {[^\s",]+} $file_list]

# libraries
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
set sram_dir $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram.lef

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

# Enables of wide registers become test-enabled clock gates. The scan stage
# ties their SCE pins to scan_en.
set_reset_inputs rst_n
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8

read_rtl -top $top {*}$rtl_files

read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort $effort -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate > $out_dir/estimate.txt
write_netlist $out_dir/$top.v
