# Abstract views of the routed partition for one corner
# Each corner runs in a session of its own: with several corners loaded, the
# timing model takes the slow clock-to-output into every view.

set corner $::env(QUAD_CORNER)
set results $::env(QUAD_RESULTS)
set out $::env(QUAD_OUT)
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
set cell_lib [dict get {
  slow sg13g2_stdcell_slow_1p08V_125C
  typ sg13g2_stdcell_typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C
} $corner]
set sram_lib [dict get {
  slow slow_1p08V_125C
  typ typ_1p20V_25C
  fast fast_1p32V_m55C
} $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cell_lib.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_lib.lib

read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/rrf_quad_views.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_spef $out/rrf_quad_$corner.spef
set_propagated_clock [all_clocks]

# The top's tree reaches the clock pin; the model counts from there.
set_clock_latency -source 0 [all_clocks]
# Clock arrival at the registers, which the port budgets count from. The
# spare flops have their clock tied off and are left out.
set arrivals {}
foreach pin [all_registers -clock_pins] {
  if {[string match spare_* [get_full_name $pin]]} continue
  lappend arrivals [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}
set clock_file [open $out/rrf_quad_clock_$corner.txt w]
puts $clock_file [format "%s %d %.3f %.3f %.3f" $corner [llength $arrivals] \
  [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
close $clock_file

write_timing_model -library_name rrf_quad_$corner -cell_name rrf_quad $out/rrf_quad_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/rrf_quad.lef
}
