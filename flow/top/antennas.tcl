# Antenna diodes at the partition boundary
# The partition's abstract carries no antenna values, so the router cannot see
# the gates behind its input pins or the drivers behind its outputs. A diode
# goes beside every partition input and beside every gate that a partition
# output drives, before global routing.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set dbu [$block getDbUnitsPerMicron]
set step [expr {4 * $dbu}]

set placed 0
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "rrf_quad"} continue
  set outline [$partition getBBox]
  foreach pin [$partition getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue

    if {[$pin isInputSignal]} {
      # just outside the partition edge that the pin lies on
      lassign [$pin getAvgXY] found x y
      if {!$found} continue
      if {$x - [$outline xMin] < [$outline xMax] - $x} {
        set x [expr {min($x, [$outline xMin]) - $step}]
      } else {
        set x [expr {max($x, [$outline xMax]) + $step}]
      }
      set places [list [list $x $y]]
    } else {
      set places {}
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {$cell eq $partition || ![$load isInputSignal] || [[$cell getMaster] isBlock]} continue
        lassign [$cell getLocation] x y
        lappend places [list $x $y]
      }
    }

    foreach place $places {
      set name [string map {/ _ [ _ ] _ . _} "antenna_[$partition getName]_[[$pin getMTerm] getName]_$placed"]
      set cell [odb::dbInst_create $block $diode $name]
      $cell setLocation {*}$place
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
      incr placed
    }
  }
}
puts "antennas.tcl: $placed diodes"

global_connect
detailed_placement
