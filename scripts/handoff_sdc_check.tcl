# One level of the hand-off in OpenSTA alone, for one mode and one corner
# The netlist, parasitics and stand-alone SDC come from the hand-off folder, as
# chip integration reads them; nothing of the sign-off installation is read.
# Prints the worst slack of each kind of check and writes the constraints as
# the timer holds them to EFFECTIVE.
set level $::env(LEVEL)
set corner $::env(CORNER)
set handoff $::env(HANDOFF)

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
set cell_lib [dict get {slow sg13g2_stdcell_slow_1p08V_125C typ sg13g2_stdcell_typ_1p20V_25C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
set sram_lib [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set libraries [list $platform/lib/$cell_lib.lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_lib.lib]
if {$level eq "top"} {
  lappend libraries $handoff/rrf_quad_$corner.lib
}
set netlist $handoff/rrf_$level.v
set spef $handoff/rrf_${level}_$corner.spef
foreach file [concat $libraries [list $netlist $spef $::env(SDC)]] {
  if {![file readable $file]} {
    puts "handoff_sdc_check: cannot read $file"
    exit 2
  }
}

foreach library $libraries {
  read_liberty $library
}
read_verilog $netlist
link_design rrf_$level
read_sdc $::env(SDC)
read_spef $spef

# worst slack of each kind, named as sign-off names its items
set worst {}
foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
  foreach end $ends {
    set role [$end check_role]
    if {[$end is_output_delay]} {
      set kind [expr {$side eq "max" ? "output_setup" : "output_hold"}]
    } elseif {[string match *recovery* $role]} {
      set kind recovery
    } elseif {[string match *removal* $role]} {
      set kind removal
    } else {
      set kind [expr {$side eq "max" ? "setup" : "hold"}]
    }
    set slack [expr {[$end slack] * 1e9}]
    if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $slack [get_full_name [$end pin]]]
    }
  }
}
dict for {kind found} $worst {
  puts [format "slack %s %.6f %s" $kind {*}$found]
}
puts [format "worst max %.6f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts [format "worst min %.6f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
# in the units that sign-off writes its constraints in
set_cmd_units -capacitance fF
write_sdc -no_timestamp -digits 6 $::env(EFFECTIVE)
