# Partition array around the central spine
# The north-east partition is the reference in R0 with its port edge facing
# west. The others are its mirror images, so every port edge faces the spine
# and every vote bank lies on the die's outer edge.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

foreach {name orient column row} {
  u_quad_ne R0   east north
  u_quad_nw MY   west north
  u_quad_se MX   east south
  u_quad_sw R180 west south
} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "partitions.tcl: no instance $name"
  }
  set master [$inst getMaster]
  if {[$master getName] ne "rrf_quad"} {
    error "partitions.tcl: $name is a [$master getName], not an rrf_quad"
  }

  if {$column eq "east"} {
    set x [expr {[$core xMax] - [$master getWidth]}]
  } else {
    set x [$core xMin]
  }
  if {$row eq "north"} {
    set y [expr {[$core yMax] - [$master getHeight]}]
  } else {
    set y [$core yMin]
  }

  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM

  # setLocation places the lower left corner of the turned outline
  set box [$inst getBBox]
  if {[$box xMin] != $x || [$box yMin] != $y} {
    error "partitions.tcl: $name landed at [$box xMin] [$box yMin], not $x $y"
  }
  puts [format "partitions.tcl: %s %s at %.2f %.2f" $name $orient [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
