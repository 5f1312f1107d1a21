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

# The tree above a pin, leaf first: each net with the output pin that drives
# it, that pin's arrival and place, and whether the clock is inverted there.
proc tree_path {block pin corner} {
  set found {}
  set inverted 0
  set iterm $pin
  while {1} {
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      lappend found [list $net clk 0.0 0 0 $inverted]
      return $found
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    lassign [$driver getAvgXY] ok x y
    set name "[$inst getName]/[[$driver getMTerm] getName]"
    lappend found [list $net $name [clock_arrival $name $corner] $x $y $inverted]
    if {[string match "sg13g2_inv_*" $cell]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match "sg13g2_buf_*" $cell]} {
      return $found
    }
    set iterm [$inst findITerm A]
  }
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
# now move to a buffer of their own, fed from a net up the macro's own
# branch. The tree's levels lie some 0.3 ns apart, so the tap is set one level
# early where needed and small buffers ahead of the branch buffer take up the
# rest of the lead.
set lead 0.5
set buffer_master [$db findMaster sg13g2_buf_8]
set stage_master [$db findMaster sg13g2_buf_1]
set repeater_master [$db findMaster sg13g2_buf_4]
set clock_pins {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}

# first tap at or before the wanted arrival, same polarity as the clock
proc pick_tap {path wanted} {
  for {set index 0} {$index < [llength $path]} {incr index} {
    lassign [lindex $path $index] net driver arrival x y inverted
    if {!$inverted && $arrival <= $wanted} {
      return $index
    }
  }
  return [expr {[llength $path] - 1}]
}

# the net that feeds the first stage of a branch
proc branch_input {buffer stages} {
  if {[llength $stages]} {
    return [[lindex $stages 0] findITerm A]
  }
  return [$buffer findITerm A]
}

set branches {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(QUAD_SRAM)} {
    continue
  }
  set name [$inst getName]
  set path [tree_path $block [$inst findITerm A_CLK] slow]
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
  set tap [pick_tap $path [expr {$register_arrival - $lead - 0.3}]]

  # A tap some hundred microns away gets a repeater halfway, so that the
  # branch keeps the clock's slew limit.
  lassign [lindex $path $tap] tap_net tap_driver tap_arrival tap_x tap_y
  set repeater ""
  set head [$buffer findITerm A]
  if {abs($tap_x - $buffer_x) + abs($tap_y - $buffer_y) > 250 * $dbu} {
    set repeater [odb::dbInst_create $block $repeater_master "sram_clkrep_$suffix"]
    set net [odb::dbNet_create $block "sram_clk_${suffix}_far"]
    $net setSigType CLOCK
    [$repeater findITerm X] connect $net
    $head connect $net
    $repeater setLocation [expr {($tap_x + $buffer_x) / 2}] [expr {($tap_y + $buffer_y) / 2}]
    $repeater setPlacementStatus PLACED
    set head [$repeater findITerm A]
  }
  $head connect $tap_net
  dict set branches $name [list $path $tap $buffer {} $buffer_x $buffer_y $outward $suffix $repeater]
}
detailed_placement
estimate_parasitics -placement

for {set round 0} {$round < 6} {incr round} {
  set register_arrival [mean_clock_arrival clk slow]
  set changed 0
  dict for {name branch} $branches {
    lassign $branch path tap buffer stages buffer_x buffer_y outward suffix repeater
    set early [expr {$register_arrival - [clock_arrival "$name/A_CLK" slow]}]
    set input [branch_input $buffer $stages]
    set feed [$input getNet]
    if {$early > $lead + 0.08} {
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
      set changed 1
    } elseif {$early < $lead - 0.08} {
      if {[llength $stages]} {
        set stage [lindex $stages 0]
        set net [[$stage findITerm X] getNet]
        set stages [lrange $stages 1 end]
        set next [branch_input $buffer $stages]
        $next disconnect
        odb::dbInst_destroy $stage
        odb::dbNet_destroy $net
        $next connect $feed
        set changed 1
      } elseif {$tap < [llength $path] - 1} {
        incr tap
        while {$tap < [llength $path] - 1 && [lindex $path $tap 5]} {
          incr tap
        }
        set head [expr {$repeater ne "" ? [$repeater findITerm A] : $input}]
        $head disconnect
        $head connect [lindex $path $tap 0]
        set changed 1
      }
    }
    dict set branches $name [list $path $tap $buffer $stages $buffer_x $buffer_y $outward $suffix $repeater]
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
foreach pin [all_registers -clock_pins] {
  set latest [expr {max($latest, [clock_arrival [get_full_name $pin] slow late])}]
}
puts [format "cts: latest register clock arrival %.3f ns, late-derated at the slow corner (limit 2.4)" $latest]
dict for {name branch} $branches {
  lassign $branch path tap buffer stages
  set arrival [clock_arrival "$name/A_CLK" slow]
  puts [format "cts: %s clocked from %s through %d stages, %.3f ns, %.3f ns ahead of the registers" \
    $name [lindex $path $tap 1] [llength $stages] $arrival [expr {$register_arrival - $arrival}]]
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
