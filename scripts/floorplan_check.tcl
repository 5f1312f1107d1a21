# Floorplan and scan targets of one level, on its placed DEF
#   LEVEL=quad|top DEF=placed.def [QUAD_LEF=rrf_quad.lef] openroad -no_init -exit scripts/floorplan_check.tcl
# Run from the project root. Prints one line per target and exits 1 on a miss.

set root [pwd]
set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
set failures 0

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

# a setting of the level's flow configuration
proc setting {file name} {
  set text [read [open $file]]
  if {![regexp -line "^export\\s+$name\\s*\\??=\\s*(\\S+)" $text -> value]} {
    error "floorplan_check: $name is not set in $file"
  }
  return $value
}

# views
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
if {$level eq "quad"} {
  read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$sram.lef
} elseif {$level eq "top"} {
  read_lef $::env(QUAD_LEF)
} else {
  error "floorplan_check: LEVEL must be quad or top"
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set tech [ord::get_db_tech]

# utilization: cells and macros over the core, as the floorplan tool reports it
if {$level eq "quad"} {
  set area 0.0
  set spare_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    set cell_area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set area [expr {$area + $cell_area}]
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $cell_area}]
    }
  }
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set utilization [expr {100.0 * $area / $core_area}]
  result utilization [expr {abs($utilization - 52.0) <= 1.0}] \
    [format "%.1f%% of a %.0f x %.0f um core, %.1f%% without the spare cells, planned 52%% (1 point either way)" \
      $utilization [microns [$core dx]] [microns [$core dy]] [expr {100.0 * ($area - $spare_area) / $core_area}]]
}

# macros: names, orientations and edges
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] $inst
  }
}
if {$level eq "quad"} {
  set expected {u_hit_ram MX south u_vote_even_ram R0 north u_vote_odd_ram R0 north}
} else {
  set expected {u_quad_ne R0 north u_quad_nw MY north u_quad_se MX south u_quad_sw R180 south}
}
foreach {role orient edge} $expected {
  set found [dict filter $macros key "${role}*"]
  if {[dict size $found] != 1} {
    result macro:$role 0 "expected one instance, found [dict size $found]"
    continue
  }
  set inst [lindex [dict values $found] 0]
  set box [$inst getBBox]
  set on_edge [expr {$edge eq "north" ? [$box yMax] == [$core yMax] : [$box yMin] == [$core yMin]}]
  result macro:$role [expr {[$inst getOrient] eq $orient && $on_edge && [$inst isFixed]}] \
    "[$inst getOrient] (planned $orient), on the $edge core edge: [expr {$on_edge ? "yes" : "no"}], fixed: [$inst isFixed]"
}

# top: spine, channel and outline
if {$level eq "top" && [dict size $macros] == 4} {
  set sw [[dict get $macros u_quad_sw] getBBox]
  set se [[dict get $macros u_quad_se] getBBox]
  set nw [[dict get $macros u_quad_nw] getBBox]
  set ne [[dict get $macros u_quad_ne] getBBox]
  set spine [microns [expr {[$se xMin] - [$sw xMax]}]]
  set channel [microns [expr {[$nw yMin] - [$sw yMax]}]]
  set ratio [expr {double([$die dx]) / [$die dy]}]
  result spine [expr {$spine >= 285.0 && $spine <= 315.0 && [$ne xMin] == [$se xMin] && [$nw xMax] == [$sw xMax]}] \
    [format "%.1f um between the columns, planned 300" $spine]
  result channel [expr {$channel > 0.0 && $channel <= 50.0 && [$ne yMin] == [$nw yMin] && [$se yMax] == [$sw yMax]}] \
    [format "%.1f um between the rows, at most 50" $channel]
  result outline [expr {$ratio >= 1.4 && $ratio <= 1.6}] \
    [format "%.0f x %.0f um, %.2f : 1, planned about 3 : 2" [microns [$die dx]] [microns [$die dy]] $ratio]
}

# keep-outs: no standard cell this close to a macro edge
set clearance 0.0
set closest ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set cell [$inst getBBox]
  dict for {name macro} $macros {
    set box [$macro getBBox]
    set dx [expr {max([$box xMin] - [$cell xMax], [$cell xMin] - [$box xMax], 0)}]
    set dy [expr {max([$box yMin] - [$cell yMax], [$cell yMin] - [$box yMax], 0)}]
    set gap [microns [expr {max($dx, $dy)}]]
    if {$closest eq "" || $gap < $clearance} {
      set clearance $gap
      set closest "[$inst getName] beside $name"
    }
  }
}
set keep_out 2.0
result keep-outs [expr {$closest eq "" || $clearance >= $keep_out - 0.01}] \
  [format "closest cell %.2f um from a macro (%s), keep-out %.1f um" $clearance $closest $keep_out]

# SRAM pin edges keep 10 um free for the router
if {$level eq "quad"} {
  set worst ""
  foreach inst [dict values $macros] {
    set box [$inst getBBox]
    set pin_edge_y [expr {[$inst getOrient] eq "MX" ? [$box yMax] : [$box yMin]}]
    foreach cell [$block getInsts] {
      if {[[$cell getMaster] isBlock]} continue
      set cbox [$cell getBBox]
      if {[$cbox xMax] <= [$box xMin] || [$cbox xMin] >= [$box xMax]} continue
      set gap [microns [expr {[$inst getOrient] eq "MX" ? [$cbox yMin] - $pin_edge_y : $pin_edge_y - [$cbox yMax]}]]
      if {$gap >= 0 && $gap < 10.0 - 0.01} {
        set worst "[$cell getName] [format %.2f $gap] um from the pin edge of [$inst getName]"
        break
      }
    }
  }
  result sram-pin-edges [expr {$worst eq ""}] [expr {$worst eq "" ? "no cell within 10 um of a pin edge" : $worst}]
}

# pin sides
set sides {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    dict lappend sides unplaced [$bterm getName]
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  if {[$box xMin] == [$die xMin]} {
    set side west
    set along [microns [$box yMin]]
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
    set along [microns [$box yMin]]
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
    set along [microns [$box xMin]]
  } else {
    set side north
    set along [microns [$box xMin]]
  }
  dict lappend sides $side [list [$bterm getName] $along]
}
if {[dict exists $sides unplaced]} {
  result pins 0 "unplaced: [lrange [dict get $sides unplaced] 0 9]"
}
if {$level eq "quad"} {
  set wrong {}
  dict for {side pins} $sides {
    if {$side ne "west"} {
      lappend wrong {*}[lmap pin $pins { list [lindex $pin 0] $side }]
    }
  }
  result pin-sides [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] == 0 ? "every signal pin on the west edge, facing the spine" : "off the west edge: [lrange $wrong 0 9]"}]
} elseif {[dict size $macros] == 4} {
  set channel_low [microns [$sw yMax]]
  set channel_high [microns [$nw yMin]]
  set spine_low [microns [$sw xMax]]
  set spine_high [microns [$se xMin]]
  set wrong {}
  dict for {side pins} $sides {
    foreach pin $pins {
      lassign $pin name along
      if {[string match hit_* $name]} {
        set ok [expr {$side eq "west" && $along >= $channel_low && $along <= $channel_high}]
      } elseif {[string match ring_* $name]} {
        set ok [expr {$side eq "east" && $along >= $channel_low && $along <= $channel_high}]
      } else {
        set ok [expr {$side eq "south" && $along >= $spine_low && $along <= $spine_high}]
      }
      if {!$ok} {
        lappend wrong [list $name $side [format %.1f $along]]
      }
    }
  }
  result pin-sides [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] == 0 ? "hit pins at the channel's west mouth, ring pins at its east mouth, the rest on the spine's south edge" : "misplaced: [lrange $wrong 0 9]"}]
}

# scan chains, traced through buffers, inverters and delay cells
set package [read [open $root/rtl/rrf_pkg.sv]]
regexp {QUAD_SCAN_CHAINS\s*=\s*(\d+)} $package -> quad_chains
regexp {TOP_SCAN_CHAINS\s*=\s*(\d+)} $package -> top_chains
set chains [expr {$level eq "quad" ? $quad_chains : $top_chains}]

proc scan_next {net} {
  # the SCD pins and output ports that this net reaches through repeaters
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $cell]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

# spare flops stay out of the chains
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![string match spare_* [$inst getName]]} {
    incr scan_flops
  }
}
set longest 0
set on_chains 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    result chain:$chain 0 "scan_in\[$chain\] drives nothing"
    continue
  }
  set length 0
  set ending ""
  set net [$bterm getNet]
  while {1} {
    set next [scan_next $net]
    if {[llength $next] != 1} {
      set ending "[llength $next] successors after $length flops"
      break
    }
    lassign [lindex $next 0] kind what
    if {$kind eq "port"} {
      set ending $what
      break
    }
    incr length
    if {$length > $scan_flops} {
      set ending "a loop"
      break
    }
    set output [$what findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      set ending "an open Q at [$what getName]"
      break
    }
    set net [$output getNet]
  }
  set ok [expr {$ending eq "scan_out\[$chain\]" && $length <= 500}]
  result chain:$chain $ok "$length flops (planned 450, limit 500), ends at $ending"
  set longest [expr {max($longest, $length)}]
  incr on_chains $length
}
result chains [expr {$on_chains == $scan_flops && $scan_flops > 0}] \
  "$on_chains of $scan_flops scan flops on $chains chains, longest $longest"

# every clock gate takes its test enable from scan_en, so that all flops shift
proc driven_by_port {net port} {
  # through buffers and an even number of inverters
  set inverted 0
  for {set hops 0} {$net ne "NULL" && $hops < 64} {incr hops} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [expr {!$inverted}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate|inv)} [[$driver getMaster] getName] -> kind]} {
      return 0
    }
    if {$kind eq "inv"} {
      set inverted [expr {!$inverted}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
set gates 0
set stuck {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
  incr gates
  if {![driven_by_port [[$inst findITerm SCE] getNet] scan_en]} {
    lappend stuck [$inst getName]
  }
}
result clock-gates [expr {[llength $stuck] == 0}] \
  [expr {[llength $stuck] == 0 ? "all $gates take SCE from scan_en" : "[llength $stuck] of $gates not on scan_en: [lrange $stuck 0 9]"}]

# Spare groups: complete, fixed, and clear of the supply straps and their via
# stacks. Metal1 rails and the top's TopMetal2 straps may pass over them.
set groups {}
set loose {}
set spare_boxes {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+)_} [$inst getName] -> group]} continue
  dict incr groups $group
  if {![$inst isFixed]} {
    lappend loose [$inst getName]
  }
  set box [$inst getBBox]
  lappend spare_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set incomplete {}
dict for {group count} $groups {
  if {$count != 14} {
    lappend incomplete "$group ($count cells)"
  }
}
set covered {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] in {Metal1 TopMetal2}} continue
      foreach spare $spare_boxes {
        lassign $spare name low_x low_y high_x high_y
        if {[$shape xMax] > $low_x && [$shape xMin] < $high_x && [$shape yMax] > $low_y && [$shape yMin] < $high_y} {
          lappend covered $name
        }
      }
    }
  }
}
set covered [lsort -unique $covered]
result spares [expr {[dict size $groups] > 0 && [llength $incomplete] == 0 && [llength $loose] == 0 && [llength $covered] == 0}] \
  [format "%d groups of 14 cells; incomplete: %s; not fixed: %s; under a strap or via stack: %s" [dict size $groups] \
    [expr {[llength $incomplete] ? [lrange $incomplete 0 9] : "none"}] [expr {[llength $loose] ? [lrange $loose 0 9] : "none"}] \
    [expr {[llength $covered] ? [lrange $covered 0 9] : "none"}]]

# routing layers, from the flow's settings and the limits
set config [expr {$level eq "quad" ? "$root/flow/quad/config.mk" : "$root/flow/top/config.mk"}]
set limits [expr {$level eq "quad" ? "$root/signoff/rrf_quad.limits.toml" : "$root/signoff/rrf_top.limits.toml"}]
regexp {top_layer\s*=\s*"([^"]+)"} [read [open $limits]] -> top_layer
set lowest [setting $config MIN_ROUTING_LAYER]
set highest [setting $config MAX_ROUTING_LAYER]
set limit_level [[$tech findLayer $top_layer] getRoutingLevel]
set highest_level [[$tech findLayer $highest] getRoutingLevel]

# layers of the signal wires, read from the DEF's NETS section, and of the pins
set used {}
set text [read [open $::env(DEF)]]
set start [string first "\nNETS " $text]
set end [string first "\nEND NETS" $text]
if {$start >= 0 && $end > $start} {
  foreach {-> layer} [regexp -all -inline {(?:ROUTED|NEW) (\S+)} [string range $text $start $end]] {
    dict set used $layer 1
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set used [[$box getTechLayer] getName] 1
    }
  }
}
set highest_used ""
foreach layer [dict keys $used] {
  set found [$tech findLayer $layer]
  if {$found eq "NULL"} continue
  if {$highest_used eq "" || [$found getRoutingLevel] > [[$tech findLayer $highest_used] getRoutingLevel]} {
    set highest_used $layer
  }
}
set used_level [expr {$highest_used eq "" ? 0 : [[$tech findLayer $highest_used] getRoutingLevel]}]
result routing-layers [expr {$highest_level <= $limit_level && $used_level <= $highest_level && $lowest eq "Metal2"}] \
  "flow routes signals on $lowest to $highest, limit $top_layer; highest layer used by signal wires and pins: [expr {$highest_used eq "" ? "none" : $highest_used}]"

if {$failures} {
  puts "floorplan_check: $failures targets missed on $level"
  exit 1
}
puts "floorplan_check: every target met on $level"
