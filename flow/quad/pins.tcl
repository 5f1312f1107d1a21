# Port pins on the west edge, between the hit store and the north-west corner
# The top's spine lies to the west, so every pin faces it. The hit store and
# its keep-out block the low metal at the south end of that edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_uy [expr {[$die yMax] / double($dbu)}]

set hit_uy 0.0
foreach inst [$block getInsts] {
  if {[string match "u_hit_ram*" [$inst getName]] && [[$inst getMaster] isBlock]} {
    set hit_uy [expr {[[$inst getBBox] yMax] / double($dbu)}]
  }
}
set pin_ly [expr {$hit_uy + 20.0}]
set pin_uy [expr {$die_uy - 20.0}]

set ::env(PLACE_PINS_ARGS) [list \
  -exclude top:* -exclude right:* -exclude bottom:* \
  -exclude left:0-[format %.2f $pin_ly] \
  -exclude left:[format %.2f $pin_uy]-[format %.2f $die_uy] \
  -min_distance 2 -min_distance_in_tracks]

source $::env(QUAD_DIR)/../pins_from_file.tcl
