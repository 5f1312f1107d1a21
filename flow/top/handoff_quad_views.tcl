# Hand-off timing view of the routed partition for one corner
# These views go to the chip only. The top's layout reads the flow's own
# views of the partition (build/quad/views), which stay as they are.
set corner $::env(QUAD_CORNER)
set out $::env(QUAD_OUT)
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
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
read_liberty $platform/lib/$cell_lib.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_lib.lib

# The top keeps the routed partition as DEF, not as a database.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$sram.lef
read_def $::env(QUAD_DEF)

set ::clock_tree_built 1
read_sdc constraints/rrf_quad_views.sdc
source $platform/setRC.tcl
read_spef $::env(QUAD_SPEF)
set_propagated_clock [all_clocks]

# The top's tree reaches the clock pin; the model counts from there.
set_clock_latency -source 0 [all_clocks]

# clock arrival at the registers, as the flow's views count it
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
