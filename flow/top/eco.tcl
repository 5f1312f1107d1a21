# Release 1.2's metal fix on release 1.1's top, no longer part of the build
# Release 1.2 in metal only: the more flag and the ID revision on spare gates
# ECO_BASE is release 1.1's routed top, ECO_ODB the database written for the
# final report, ECO_OUT the folder for the summary.

set start_time [clock seconds]

read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The gates of the change. Each connects to nets of release 1.1's netlist,
# which the script first checks by the pins that they drive and feed, since
# the names come from synthesis.
proc net_at {inst pin} {
  set instance [[ord::get_db_block] findInst $inst]
  if {$instance eq "NULL"} {
    error "eco: no instance $inst"
  }
  set net [[$instance findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $inst/$pin is open"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName]"
    }
  }
  return ""
}

proc expect_net {net name driver} {
  if {[$net getName] ne $name} {
    error "eco: expected net $name, found [$net getName]"
  }
  if {[driver_of $net] ne $driver} {
    error "eco: $name is driven by [driver_of $net], not $driver"
  }
}

# list_pointer != list_length of each partition, as the head_valid flops take it
set lists {}
foreach quad {0 1 2 3} {
  lappend lists [net_at "u_sorter.head_valid\[$quad\]\$_DFFE_PP_" D]
}

# outgoing[28] next state, and the strobe of the last record of an event cut at eight
set more_flop "u_sorter.outgoing\[28\]\$_DFFE_PP_"
set more_hold [net_at $more_flop D]
expect_net $more_hold _06016_ "_13929_/Y sg13g2_nor2b_1"
set last_flop "u_sorter.outgoing\[31\]\$_DFFE_PP_"
set cut_n ""
foreach iterm [[net_at $last_flop D] getITerms] {
  if {[$iterm isOutputSignal]} {
    set cut_n [[[$iterm getInst] findITerm B] getNet]
  }
}
expect_net $cut_n _00872_ "_08785_/Y sg13g2_nand2b_1"

# ID decode and the read strobe of the register port
set id_flop0 "u_regs.reg_rdata\[0\]\$_DFF_PP0_"
set id_flop1 "u_regs.reg_rdata\[1\]\$_DFF_PP0_"
set rdata0 [net_at $id_flop0 D]
set rdata1 [net_at $id_flop1 D]
expect_net $rdata0 _03905_ "_11818_/X sg13g2_and2_1"
expect_net $rdata1 _03924_ "_11837_/X sg13g2_and2_1"
set id_select [net_at _11807_ C1]
expect_net $id_select _03892_ "_11805_/Y sg13g2_nor2b_1"
set read [net_at _11837_ A]
expect_net $read net7625 "rebuffer7635/X sg13g2_buf_1"

# spare gates
# A spare is free while its output is open and its inputs sit on its group's
# ties. Each gate of the change takes the free spare of its master that lies
# nearest the pins that it will join.
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} { return 0 }
    } elseif {$net ne "NULL" && ![string match spare_*_lo [$net getName]]} {
      return 0
    }
  }
  return 1
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc net_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_point $iterm]
    }
  }
  return [pin_point [lindex [$net getITerms] 0]]
}

proc take_spare {master points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set target_x [expr {$sum_x / [llength $points]}]
  set target_y [expr {$sum_y / [llength $points]}]
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} continue
    if {[$inst getName] in $::eco_used || ![spare_is_free $inst]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free $master among the spares"
  }
  lappend ::eco_used [$best getName]
  return $best
}

# Connects a spare's pin to a net. The spares and their ties are dont_touch,
# which forbids any change of their pins, so the flag is lifted here and set
# again once the edit is done.
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
    lappend ::eco_touched $old
  }
  $iterm connect $net
  lappend ::eco_touched $net
}

proc move_load {inst pin net} {
  set iterm [[[ord::get_db_block] findInst $inst] findITerm $pin]
  lappend ::eco_touched [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  lappend ::eco_touched $net
}

set ::eco_used {}
set ::eco_touched {}

# routing layers and seed of the flow's own route
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) TopMetal1
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/fastroute.tcl

global_route -start_incremental

# more = outgoing[28] takes candidates_left on the last record of an event cut
# at eight, and keeps release 1.1's next state otherwise
set more_flop_pin [[$block findInst $more_flop] findITerm D]
set left_low [take_spare sg13g2_nor2_1 [list [net_point [lindex $lists 0]] [net_point [lindex $lists 1]] [pin_point $more_flop_pin]]]
set left_high [take_spare sg13g2_nor2_1 [list [net_point [lindex $lists 2]] [net_point [lindex $lists 3]] [pin_point $more_flop_pin]]]
set left_any [take_spare sg13g2_nand2_1 [list [pin_point [$left_low findITerm Y]] [pin_point [$left_high findITerm Y]] [pin_point $more_flop_pin]]]
set more_select [take_spare sg13g2_mux2_1 [list [pin_point [$left_any findITerm Y]] [net_point $more_hold] [net_point $cut_n] [pin_point $more_flop_pin]]]

set net_left_low [odb::dbNet_create $block eco_lists_left_low]
set net_left_high [odb::dbNet_create $block eco_lists_left_high]
set net_left [odb::dbNet_create $block eco_candidates_left]
set net_more [odb::dbNet_create $block eco_outgoing_more]

join_pin $left_low A [lindex $lists 0]
join_pin $left_low B [lindex $lists 1]
join_pin $left_low Y $net_left_low
join_pin $left_high A [lindex $lists 2]
join_pin $left_high B [lindex $lists 3]
join_pin $left_high Y $net_left_high
join_pin $left_any A $net_left_low
join_pin $left_any B $net_left_high
join_pin $left_any Y $net_left
move_load $more_flop D $net_more
join_pin $more_select A0 $net_left
join_pin $more_select A1 $more_hold
join_pin $more_select S $cut_n
join_pin $more_select X $net_more

# ID [1:0] reads 2'b10: bit 0 is cleared and bit 1 set while the ID decode is
# high. A1 of the bit 0 mux stays on its group's tie.
set id_pin0 [[$block findInst $id_flop0] findITerm D]
set id_pin1 [[$block findInst $id_flop1] findITerm D]
set id_clear [take_spare sg13g2_mux2_1 [list [net_point $rdata0] [net_point $id_select] [pin_point $id_pin0]]]
set id_set [take_spare sg13g2_mux2_1 [list [net_point $rdata1] [net_point $id_select] [net_point $read] [pin_point $id_pin1]]]

set net_id0 [odb::dbNet_create $block eco_id_rdata0]
set net_id1 [odb::dbNet_create $block eco_id_rdata1]

move_load $id_flop0 D $net_id0
join_pin $id_clear A0 $rdata0
join_pin $id_clear S $id_select
join_pin $id_clear X $net_id0
lappend ::eco_touched [[$id_clear findITerm A1] getNet]
move_load $id_flop1 D $net_id1
join_pin $id_set A0 $rdata1
join_pin $id_set A1 $read
join_pin $id_set S $id_select
join_pin $id_set X $net_id1

# spares in use and their nets stay dont_touch
set touched [lsort -unique $::eco_touched]
foreach name $::eco_used {
  [$block findInst $name] setDoNotTouch 1
}
foreach net $touched {
  if {[string match spare_* [$net getName]] || [string match eco_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# new wires for every net whose pins changed
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_OUT)/eco_route_drc.rpt -or_seed 7 -verbose 1

# every signal net with two or more pins carries a wire
set open {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend open [$net getName]
  }
}
if {[llength $open]} {
  error "eco: [llength $open] nets without wires: [lrange $open 0 9]"
}
set antenna_nets [check_antennas -report_file $::env(ECO_OUT)/eco_antennas.rpt]
if {$antenna_nets != 0} {
  error "eco: $antenna_nets nets break the antenna rules"
}

write_db $::env(ECO_ODB)

set summary [open $::env(ECO_OUT)/eco.txt w]
foreach name $::eco_used {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
  }
  puts $summary [format "spare %s %s %.2f %.2f %s" $name [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [join $pins " "]]
}
puts $summary "nets_rewired [llength $touched] [lmap net $touched {$net getName}]"
puts $summary "seconds [expr {[clock seconds] - $start_time}]"
close $summary
puts "eco: done in [expr {[clock seconds] - $start_time}] s, [llength $::eco_used] spares, [llength $touched] nets rewired"
