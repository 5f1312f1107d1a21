# Memory clock branch, constraints behind the tree and timing repair

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# clock arrival of a pin at a corner, midway between early and late, or late
proc clock_arrival {pin corner {side mean}} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp {\(clk \^\) [rf] ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at $pin"
  }
  if {$side eq "late"} {
    return $late
  }
  return [expr {($early + $late) / 2.0}]
}

# Nets of the register tree with the buffer output that drives each, its
# arrival and place, following buffers only, so that no tap lies behind a
# clock gate or an inverter.
proc tree_nets {block corner} {
  set root [[$block findBTerm clk] getNet]
  set found [list [list $root clk 0.0 0 0]]
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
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
# corner, so their clock pins lead the registers by about 0.5 ns. The tree
# was built with the macros as ordinary sinks; each macro's four clock pins
# now move to a buffer of their own, fed from the tree net whose arrival,
# with the repeaters that its distance needs, leaves that lead. Small buffers
# ahead of the branch buffer take up the rest, since the tree's levels lie
# some 0.3 ns apart.
set lead 0.5
set buffer_master [$db findMaster sg13g2_buf_8]
set stage_master [$db findMaster sg13g2_buf_1]
# shared with the procedures below, since the flow sources this file inside one
set ::repeater_master [$db findMaster sg13g2_buf_8]
set clock_pins {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}
set ::repeater_pitch 500.0
set ::repeater_delay 0.2
set ::branch_delay 0.15
set ::stage_delay 0.1
set ::dbu $dbu

proc repeater_count {distance dbu pitch} {
  if {$distance <= 150 * $dbu} {
    return 0
  }
  return [expr {int(ceil($distance / ($pitch * $dbu)))}]
}

# The tap whose arrival, with its repeaters, the branch buffer and the
# macro's measured correction, comes closest to the wanted arrival without
# passing it; else the earliest.
proc pick_tap {taps wanted end_x end_y correction} {
  set best ""
  set best_gap 1e9
  set earliest ""
  set earliest_time 1e9
  foreach tap $taps {
    lassign $tap net driver arrival x y
    set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
    set expected [expr {$arrival + $::branch_delay + $correction + $::repeater_delay * [repeater_count $distance $::dbu $::repeater_pitch]}]
    set gap [expr {$wanted - $expected + 0.0001 * $distance / $::dbu}]
    if {$expected <= $wanted + 0.05 && $gap < $best_gap} {
      set best $tap
      set best_gap $gap
    }
    if {$expected < $earliest_time} {
      set earliest $tap
      set earliest_time $expected
    }
  }
  return [expr {$best ne "" ? $best : $earliest}]
}

# what pick_tap expects of a tap for a branch ending at end_x, end_y
proc expected_arrival {tap end_x end_y} {
  lassign $tap net driver arrival x y
  set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
  expr {$arrival + $::branch_delay + $::repeater_delay * [repeater_count $distance $::dbu $::repeater_pitch]}
}

# Repeaters from the tap to the branch, one beside the tap's driver and one
# every 500 um after it, so that the tap net keeps a short wire and the
# branch keeps the clock's slew limit.
proc build_feed {block tap head end_x end_y suffix} {
  lassign $tap tap_net driver arrival tap_x tap_y
  set count [repeater_count [expr {abs($tap_x - $end_x) + abs($tap_y - $end_y)}] $::dbu $::repeater_pitch]
  set repeaters {}
  set sink $head
  for {set index $count} {$index >= 1} {incr index -1} {
    set share [expr {($index - 1) / double($count)}]
    set repeater [odb::dbInst_create $block $::repeater_master "sram_clkrep_${suffix}_$index"]
    set net [odb::dbNet_create $block "sram_clk_${suffix}_far$index"]
    $net setSigType CLOCK
    [$repeater findITerm X] connect $net
    $sink connect $net
    $repeater setLocation [expr {round($tap_x + $share * ($end_x - $tap_x))}] [expr {round($tap_y + $share * ($end_y - $tap_y))}]
    $repeater setPlacementStatus PLACED
    set sink [$repeater findITerm A]
    lappend repeaters $repeater
  }
  $sink connect $tap_net
  return $repeaters
}

proc drop_feed {repeaters head} {
  $head disconnect
  foreach repeater $repeaters {
    set net [[$repeater findITerm X] getNet]
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $net
  }
}

set taps [tree_nets $block slow]
set branches {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(QUAD_SRAM)} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set sum_x 0
  set sum_y 0
  foreach pin $clock_pins {
    lassign [[$inst findITerm $pin] getAvgXY] ok x y
    incr sum_x $x
    incr sum_y $y
  }
  set pin_x [expr {$sum_x / [llength $clock_pins]}]
  set pin_y [expr {$sum_y / [llength $clock_pins]}]
  set outward [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y ? -1 : 1}]
  set buffer_x [expr {$pin_x - [$buffer_master getWidth] / 2}]
  set buffer_y [expr {$pin_y + $outward * round(14.0 * $dbu)}]

  set suffix [string map {. _} $name]
  set buffer [odb::dbInst_create $block $buffer_master "sram_clkbuf_$suffix"]
  set branch [odb::dbNet_create $block "sram_clk_$suffix"]
  $branch setSigType CLOCK
  [$buffer findITerm X] connect $branch
  foreach pin $clock_pins {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $branch
  }
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED

  set tap [pick_tap $taps [expr {$register_arrival - $lead}] $buffer_x $buffer_y 0.0]
  set repeaters [build_feed $block $tap [$buffer findITerm A] $buffer_x $buffer_y $suffix]
  dict set branches $name [list $tap $buffer {} $buffer_x $buffer_y $outward $suffix $repeaters]
}
detailed_placement
estimate_parasitics -placement

for {set round 0} {$round < 6} {incr round} {
  set register_arrival [mean_clock_arrival clk slow]
  set changed 0
  dict for {name branch} $branches {
    lassign $branch tap buffer stages buffer_x buffer_y outward suffix repeaters
    set arrival [clock_arrival "$name/A_CLK" slow]
    set early [expr {$register_arrival - $arrival}]
    set input [$buffer findITerm A]
    if {[llength $stages]} {
      set input [[lindex $stages 0] findITerm A]
    }
    set feed [$input getNet]
    if {$early > $lead + 0.08} {
      set count [expr {max(1, round(($early - $lead) / $::stage_delay))}]
      for {set index 0} {$index < $count} {incr index} {
        set stage [odb::dbInst_create $block $stage_master "sram_clkdly_${suffix}_[llength $stages]"]
        set net [odb::dbNet_create $block "sram_clk_${suffix}_[llength $stages]"]
        $net setSigType CLOCK
        $input disconnect
        [$stage findITerm A] connect $feed
        [$stage findITerm X] connect $net
        $input connect $net
        $stage setLocation $buffer_x [expr {$buffer_y + $outward * round(4.0 * ([llength $stages] + 1) * $dbu)}]
        $stage setPlacementStatus PLACED
        set stages [linsert $stages 0 $stage]
        set input [$stage findITerm A]
      }
      set changed 1
    } elseif {$early < $lead - 0.08} {
      if {[llength $stages]} {
        set stage [lindex $stages 0]
        set net [[$stage findITerm X] getNet]
        set stages [lrange $stages 1 end]
        set next [$buffer findITerm A]
        if {[llength $stages]} {
          set next [[lindex $stages 0] findITerm A]
        }
        $next disconnect
        odb::dbInst_destroy $stage
        odb::dbNet_destroy $net
        $next connect $feed
        set changed 1
      } else {
        # No stage is left to take out, so the branch moves to an earlier
        # tap, picked with the error that this one showed.
        set correction [expr {$arrival - [expected_arrival $tap $buffer_x $buffer_y]}]
        set earlier [pick_tap $taps [expr {$register_arrival - $lead}] $buffer_x $buffer_y $correction]
        if {[lindex $earlier 1] ne [lindex $tap 1]} {
          drop_feed $repeaters $input
          set tap $earlier
          set repeaters [build_feed $block $tap $input $buffer_x $buffer_y $suffix]
          set changed 1
        }
      }
    }
    dict set branches $name [list $tap $buffer $stages $buffer_x $buffer_y $outward $suffix $repeaters]
  }
  if {!$changed} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
global_connect

set register_arrival [mean_clock_arrival clk slow]
puts [format "cts: mean register clock arrival %.3f ns at the slow corner" $register_arrival]
set latest 0.0
# the spare flops' clock is tied off
foreach pin [all_registers -clock_pins] {
  if {[string match spare_* [get_full_name $pin]]} continue
  set latest [expr {max($latest, [clock_arrival [get_full_name $pin] slow late])}]
}
puts [format "cts: latest register clock arrival %.3f ns, late-derated at the slow corner (limit 2.4)" $latest]
dict for {name branch} $branches {
  lassign $branch tap buffer stages buffer_x buffer_y outward suffix repeaters
  set arrival [clock_arrival "$name/A_CLK" slow]
  puts [format "cts: %s clocked from %s through %d repeaters and %d stages, %.3f ns, %.3f ns ahead of the registers" \
    $name [lindex $tap 1] [llength $repeaters] [llength $stages] $arrival [expr {$register_arrival - $arrival}]]
}
report_clock_skew
report_clock_latency

# repair at both corners
repair_timing_helper
detailed_placement
check_placement -verbose

# after repair
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
