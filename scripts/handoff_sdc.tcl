# Reference pin of the port delays for one level, mode and corner
# The mode's SDC is read as sign-off reads it, on the routed DEF and its
# hand-off parasitics, and the register that the sign-off procedure picks is
# printed for the hand-off's stand-alone SDC.
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set handoff $::env(HANDOFF)

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
set cell_lib [dict get {slow sg13g2_stdcell_slow_1p08V_125C typ sg13g2_stdcell_typ_1p20V_25C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
set sram_lib [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$sram.lef
read_liberty $platform/lib/$cell_lib.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_lib.lib
if {$level eq "top"} {
  read_lef $handoff/rrf_quad.lef
  read_liberty $handoff/rrf_quad_$corner.lib
}
read_def $::env(DEF)
read_spef $handoff/rrf_${level}_$corner.spef

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source constraints/rrf_${level}_$mode.sdc

set chosen [array names ::clock_arrival::chosen]
if {[llength $chosen] != 1} {
  puts "handoff_sdc: $level $mode $corner: [llength $chosen] reference pins picked, expected one"
  exit 1
}
regexp {^[^,]+,(.+)$} [lindex $chosen 0] -> pin
puts [format "reference %s %s %s %s %.6f" $level $mode $corner $pin [mean_clock_arrival clk]]
