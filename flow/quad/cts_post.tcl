# Memory clock branch, constraints behind the tree and timing repair

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# clock arrival of a pin at a corner, midway between early and late
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set at [string first "(clk ^) r " $text]
  if {$at < 0 || [scan [string range $text [expr {$at + 10}] end] %f:%f early late] != 2} {
    error "no clock arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

# Nets of the register tree with their driver and its arrival, following
# buffers only, so that no tap lies behind a clock gate or an inverter.
proc tree_nets {block root corner} {
  set found {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm X]
      set next [$output getNet]
      if {$next eq "NULL"} {
        continue
      }
      lassign [$output getAvgXY] ok x y
      set pin "[$inst getName]/X"
      lappend found [list $next $pin [clock_arrival $pin $corner] $x $y]
      lappend queue $next
    }
  }
  return $found
}

# constraints behind the tree
set ::clock_tree_built 1
read_sdc $::env(QUAD_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_arrival [mean_clock_arrival clk slow]
puts [format "cts: mean register clock arrival %.3f ns at the slow corner" $register_arrival]

# Memory branch. The memories' inputs need up to 1.03 ns of hold at the slow
# corner, so their clock pins lead the registers by about 0.5 ns. Each macro
# gets one buffer at its clock pins, fed from the tree net whose arrival leaves
# that lead; the branch's own delay is measured and the tap chosen again.
set lead 0.5
set clock_root [[$block findBTerm clk] getNet]
set taps [tree_nets $block $clock_root slow]
# the clock port itself comes last, for a branch that cannot start later
lappend taps [list $clock_root clk 0.0 0 0]
set buffer_master [$db findMaster sg13g2_buf_8]

proc pick_tap {taps wanted x0 y0 dbu} {
  set best [lindex $taps end]
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap net driver arrival x y
    if {$arrival > $wanted} {
      continue
    }
    set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
    set cost [expr {($wanted - $arrival) + 0.0005 * $distance}]
    if {$cost < $best_cost} {
      set best $tap
      set best_cost $cost
    }
  }
  return $best
}

foreach {name pins} $::quad_sram_clocks {
  set macro [$block findInst $name]
  set box [$macro getBBox]
  set sum_x 0
  set sum_y 0
  foreach entry $pins {
    lassign [[$macro findITerm [lindex $entry 0]] getAvgXY] ok x y
    incr sum_x $x
    incr sum_y $y
  }
  set pin_x [expr {$sum_x / [llength $pins]}]
  set pin_y [expr {$sum_y / [llength $pins]}]
  set outward [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y ? -1 : 1}]
  set buffer_y [expr {$pin_y + $outward * round(14.0 * $dbu)}]

  set suffix [string map {. _} $name]
  set buffer [odb::dbInst_create $block $buffer_master "sram_clkbuf_$suffix"]
  set branch [odb::dbNet_create $block "sram_clk_$suffix"]
  $branch setSigType CLOCK
  [$buffer findITerm X] connect $branch
  foreach entry $pins {
    [$macro findITerm [lindex $entry 0]] connect $branch
  }
  $buffer setLocation [expr {$pin_x - [$buffer_master getWidth] / 2}] $buffer_y
  $buffer setPlacementStatus PLACED

  set branch_delay 0.2
  for {set round 0} {$round < 3} {incr round} {
    lassign [pick_tap $taps [expr {$register_arrival - $lead - $branch_delay}] $pin_x $buffer_y $dbu] tap_net tap_driver tap_arrival
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $tap_net
    estimate_parasitics -placement
    set arrival [clock_arrival "$name/A_CLK" slow]
    set branch_delay [expr {$arrival - $tap_arrival}]
    if {abs($register_arrival - $arrival - $lead) < 0.1} {
      break
    }
  }
  puts [format "cts: %s clocked from %s at %.3f ns, branch %.3f ns" $name $tap_driver $tap_arrival $branch_delay]
}
global_connect
detailed_placement
estimate_parasitics -placement

foreach {name pins} $::quad_sram_clocks {
  set arrival [clock_arrival "$name/A_CLK" slow]
  puts [format "cts: %s clock pins at %.3f ns, %.3f ns ahead of the registers" $name $arrival [expr {$register_arrival - $arrival}]]
}
report_clock_skew
report_clock_latency

# repair at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
