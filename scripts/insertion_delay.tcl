# Clock insertion delay to every flop and SRAM clock pin, and the SRAM lead
#   sta -no_init -exit scripts/insertion_delay.tcl
# Late-derated arrivals at the slow corner in function mode. Limits: 5.1 ns in
# all, 2.2 ns from the clk pin to a partition's clock input and 2.4 ns inside
# a partition. SRAM clock pins keep 0.2 ns of slew at most.
set ::env(MODE) func
set ::env(CORNER) slow
source [file join [file dirname [info script]] flat_load.tcl]

set sram RM_IHPSG13_2P_512x32_c2_bm_bist
set missed 0
proc limit {name value bound} {
  global missed
  set ok [expr {$value <= $bound}]
  puts [format "%-4s %-44s %6.3f ns (limit %.1f)" [expr {$ok ? "PASS" : "FAIL"}] $name $value $bound]
  if {!$ok} {
    set missed 1
  }
}

# clock arrival at each partition's input: its first cells on the clk net,
# since the partition's own pin is no timing node in the flat netlist
foreach partition $partitions {
  set first {}
  foreach pin [get_pins -of_objects [get_nets $partition/clk] -filter "direction == input"] {
    if {![get_property $pin is_hierarchical]} {
      lappend first [get_property $pin arrival_max_rise]
    }
  }
  set entry($partition) [tcl::mathfunc::max {*}$first]
}

# every register and macro clock pin, by level
set top_worst 0.0
foreach partition $partitions {
  set inner($partition) 0.0
}
set total 0.0
set sums {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {![regexp {^sg13g2_s?df|^RM_IHPSG13} $cell]} continue
  if {[regexp {(^|/)spare_} [get_full_name $pin]]} continue
  set arrival [get_property $pin arrival_max_rise]
  set name [get_full_name $pin]
  set level [lindex [split $name /] 0]
  if {[info exists entry($level)]} {
    set inner($level) [expr {max($inner($level), $arrival - $entry($level))}]
  } else {
    set top_worst [expr {max($top_worst, $arrival)}]
    set level top
  }
  dict lappend sums $level $arrival
  set total [expr {max($total, $arrival)}]
}

limit "clk to any flop or SRAM clock pin" $total 5.1
limit "clk to the top's own registers" $top_worst 5.1
foreach partition $partitions {
  limit "clk to the clock input of $partition" $entry($partition) 2.2
  limit "inside $partition" $inner($partition) 2.4
}

# the top's registers are balanced to the partitions' registers
dict for {level arrivals} $sums {
  puts [format "     mean arrival at the registers of %-10s %.3f ns over %d pins" $level \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]]
}

# SRAM clock pins lead the capture flops at their outputs
foreach macro [get_cells -hierarchical -filter "ref_name == $sram"] {
  set name [get_full_name $macro]
  set clock [tcl::mathfunc::max {*}[lmap pin [get_pins $name/*CLK] { get_property $pin arrival_max_rise }]]
  set slew [tcl::mathfunc::max {*}[lmap pin [get_pins $name/*CLK] { get_property $pin slew_max }]]
  set leads {}
  foreach output [get_pins $name/?_DOUT*] {
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set capture [get_pins -of_objects [get_cells -of_objects $load] -filter "is_register_clock"]
      foreach pin $capture {
        lappend leads [expr {[get_property $pin arrival_max_rise] - $clock}]
      }
    }
  }
  if {![llength $leads]} {
    puts "FAIL $name: no capture flop on its outputs"
    set missed 1
    continue
  }
  puts [format "     %-44s lead %.3f to %.3f ns over %d capture flops" $name \
    [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] [llength $leads]]
  limit "clock slew at $name" $slew 0.2
}

exit $missed
