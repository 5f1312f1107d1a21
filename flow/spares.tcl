# Spare cell groups on a regular grid, fixed in place before global placement
# The level's hook sets ::spare_pitch and ::spare_anchor, a point where grid
# lines cross (um), and sources this once the power grid is built, so that the
# groups keep clear of the straps and their via stacks as well as of blocks
# and keep-outs.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set ::spare_search 45.0
set clearance 1.0
# the kit's fanout limit
set spare_fanout 8

# One group is two rows high, a scan flop and gates in each row, and each tie
# cell next to the gates it holds low. At 30 um it fits between the top's
# straps, which stand 37.8 um apart.
set spare_lower {
  tie0 sg13g2_tielo inv0 sg13g2_inv_1 inv1 sg13g2_inv_1 nand0 sg13g2_nand2_1 nor0 sg13g2_nor2_1
  tie1 sg13g2_tielo aoi0 sg13g2_a22oi_1 flop0 sg13g2_sdfrbpq_1
}
set spare_upper {
  oai0 sg13g2_o21ai_1 tie2 sg13g2_tielo mux0 sg13g2_mux2_1 buf0 sg13g2_buf_2 tie3 sg13g2_tielo flop1 sg13g2_sdfrbpq_1
}
set spare_ties {
  tie0 {inv0 A inv1 A nand0 A nand0 B nor0 A nor0 B}
  tie1 {aoi0 A1 aoi0 A2 aoi0 B1 aoi0 B2 oai0 A1 oai0 A2 oai0 B1}
  tie2 {mux0 A0 mux0 A1 mux0 S buf0 A flop0 D flop0 SCD flop0 SCE}
  tie3 {flop0 CLK flop0 RESET_B flop1 D flop1 SCD flop1 SCE flop1 CLK flop1 RESET_B}
}

proc spare_dbu {value} {
  return [expr {round($value * $::spare_dbu_per_um)}]
}
set ::spare_dbu_per_um $dbu

proc spare_row_width {cells} {
  set width 0
  foreach {role master} $cells {
    incr width [[[ord::get_db] findMaster $master] getWidth]
  }
  return $width
}
set ::spare_group_width [expr {max([spare_row_width $spare_lower], [spare_row_width $spare_upper])}]

# rows by their y, each with its orientation and x segments after cut_rows
set ::spare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  dict lappend ::spare_rows $y [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [lindex [$row getOrigin] 0]]
}
set ::spare_row_ys [lsort -integer [dict keys $::spare_rows]]
set ::spare_row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Obstacles: blocks, placement blockages, and supply shapes above the Metal1
# rails. Straps and their via stacks leave no pin access below them.
set ::spare_obstacles {}
set ::spare_clearance [spare_dbu $clearance]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] block]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] block]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        set layer [[$shape getTechLayer] getName]
        if {$layer eq "Metal1" || $layer eq "TopMetal2"} continue
      }
      lappend ::spare_obstacles [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] supply]
    }
  }
}

# grid lines through the anchor, across the core
proc spare_lines {low high anchor pitch} {
  set lines {}
  set first [expr {$anchor - floor(($anchor - $low) / $pitch) * $pitch}]
  for {set line $first} {$line <= $high} {set line [expr {$line + $pitch}]} {
    lappend lines [spare_dbu $line]
  }
  return $lines
}
lassign $::spare_anchor anchor_x anchor_y
set columns [spare_lines [expr {[$core xMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}] $anchor_x $::spare_pitch]
set grid_rows [spare_lines [expr {[$core yMin] / double($dbu)}] [expr {[$core yMax] / double($dbu)}] $anchor_y $::spare_pitch]

# free x intervals of a row, inside its segments
proc spare_row_intervals {y} {
  if {![dict exists $::spare_rows $y]} {
    return {}
  }
  set intervals {}
  foreach segment [dict get $::spare_rows $y] {
    lappend intervals [lrange $segment 0 1]
  }
  return [lsort -integer -index 0 $intervals]
}

proc spare_intersect {first second} {
  set result {}
  foreach a $first {
    foreach b $second {
      set low [expr {max([lindex $a 0], [lindex $b 0])}]
      set high [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$high > $low} {
        lappend result [list $low $high]
      }
    }
  }
  return $result
}

proc spare_subtract {intervals cuts} {
  foreach cut $cuts {
    lassign $cut cut_low cut_high
    set left {}
    foreach interval $intervals {
      lassign $interval low high
      if {$cut_high <= $low || $cut_low >= $high} {
        lappend left $interval
        continue
      }
      if {$cut_low > $low} {
        lappend left [list $low $cut_low]
      }
      if {$cut_high < $high} {
        lappend left [list $cut_high $high]
      }
    }
    set intervals $left
  }
  return $intervals
}

# the nearest lower left corner for a group centred on (x, y), or {} if the
# grid point lies on a block or a keep-out, or no room is found near it
proc spare_spot {x y} {
  foreach obstacle $::spare_obstacles {
    lassign $obstacle low_x low_y high_x high_y kind
    if {$kind eq "block" && $x >= $low_x && $x <= $high_x && $y >= $low_y && $y <= $high_y} {
      return {}
    }
  }
  set search [spare_dbu $::spare_search]
  set nearby {}
  foreach obstacle $::spare_obstacles {
    lassign $obstacle low_x low_y high_x high_y
    if {$high_x < $x - $search - $::spare_group_width || $low_x > $x + $search + $::spare_group_width} continue
    if {$high_y < $y - $search - 2 * $::spare_row_height || $low_y > $y + $search + 2 * $::spare_row_height} continue
    lappend nearby $obstacle
  }

  set best {}
  set best_distance {}
  foreach row_y $::spare_row_ys {
    set center_y [expr {$row_y + $::spare_row_height}]
    if {abs($center_y - $y) > $search} continue
    set upper_y [expr {$row_y + $::spare_row_height}]
    set free [spare_intersect [spare_row_intervals $row_y] [spare_row_intervals $upper_y]]
    set cuts {}
    foreach obstacle $nearby {
      lassign $obstacle low_x low_y high_x high_y
      if {$high_y + $::spare_clearance <= $row_y || $low_y - $::spare_clearance >= $row_y + 2 * $::spare_row_height} continue
      lappend cuts [list [expr {$low_x - $::spare_clearance}] [expr {$high_x + $::spare_clearance}]]
    }
    set free [spare_subtract $free $cuts]
    lassign [lindex [dict get $::spare_rows $row_y] 0] - - - site origin
    foreach interval $free {
      lassign $interval low high
      set low [expr {$origin + int(ceil(double($low - $origin) / $site)) * $site}]
      set want [expr {$origin + int(round(double($x - $::spare_group_width / 2 - $origin) / $site)) * $site}]
      set left [expr {min(max($want, $low), $high - $::spare_group_width)}]
      set left [expr {$origin + (($left - $origin) / $site) * $site}]
      if {$left < $low || $left + $::spare_group_width > $high} continue
      set distance [expr {hypot($left + $::spare_group_width / 2.0 - $x, $center_y - $y)}]
      if {$distance <= $search && ($best eq "" || $distance < $best_distance)} {
        set best [list $left $row_y]
        set best_distance $distance
      }
    }
  }
  return $best
}

proc spare_orient {y} {
  return [lindex [dict get $::spare_rows $y] 0 2]
}

# groups
set group 0
set skipped 0
set spare_area 0
set spare_cells 0
foreach grid_y $grid_rows {
  foreach grid_x $columns {
    set spot [spare_spot $grid_x $grid_y]
    if {$spot eq ""} {
      incr skipped
      continue
    }
    lassign $spot left lower_y
    set prefix [format "spare_%02d" $group]
    set members {}
    foreach {cells y} [list $spare_lower $lower_y $spare_upper [expr {$lower_y + $::spare_row_height}]] {
      set x $left
      foreach {role master_name} $cells {
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master "${prefix}_$role"]
        $inst setOrient [spare_orient $y]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict set members $role $inst
        incr x [$master getWidth]
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr spare_cells
      }
    }

    # Every input is held low by the group's own ties. The nets and the
    # gates are dont_touch, the flops are not, because a dont_touch flop stops
    # the clock tree builder.
    dict for {tie loads} $spare_ties {
      if {[llength $loads] / 2 > $spare_fanout} {
        error "spares: $tie drives [expr {[llength $loads] / 2}] pins"
      }
      set net [odb::dbNet_create $block "${prefix}_${tie}_lo"]
      [[dict get $members $tie] findITerm L_LO] connect $net
      foreach {role pin} $loads {
        [[dict get $members $role] findITerm $pin] connect $net
      }
      $net setDoNotTouch 1
    }
    dict for {role inst} $members {
      if {![string match flop* $role]} {
        $inst setDoNotTouch 1
      }
    }
    incr group
  }
}
global_connect

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts [format "spares: %d groups of %d cells on a %.0f um grid, %d grid points skipped, %.0f um2 (%.2f%% of %.0f um2 of cells)" \
  $group [expr {$spare_cells / max($group, 1)}] $::spare_pitch $skipped $spare_area \
  [expr {100.0 * $spare_area / max($cell_area, 1.0)}] $cell_area]
if {$group == 0} {
  error "spares: no group placed"
}
