# Macro placement and keep-outs of the quadrant partition, then the scan swap

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# memories by master and instance name
set ::quad_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(QUAD_SRAM)} {
    continue
  }
  foreach role {u_hit_ram u_vote_even_ram u_vote_odd_ram} {
    if {[string match "${role}*" [$inst getName]]} {
      dict set ::quad_macros $role $inst
    }
  }
}
if {[dict size $::quad_macros] != 3} {
  error "expected the hit RAM and both vote banks, found [dict keys $::quad_macros]"
}
set sram [[dict get $::quad_macros u_hit_ram] getMaster]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]

# The vote banks sit side by side on the north edge, flush with the north-east
# corner, with their pins facing south into the accumulator. The hit store
# sits in the south-west corner, mirrored so that its pins face north.
set bank_gap 4.8
set bank_y [expr {$core_uy - $sram_height}]
set odd_x [expr {$core_ux - $sram_width}]
set even_x [expr {$odd_x - $bank_gap - $sram_width}]
place_macro -macro_name [[dict get $::quad_macros u_vote_odd_ram] getName] \
  -location [list $odd_x $bank_y] -orientation R0 -exact
place_macro -macro_name [[dict get $::quad_macros u_vote_even_ram] getName] \
  -location [list $even_x $bank_y] -orientation R0 -exact
place_macro -macro_name [[dict get $::quad_macros u_hit_ram] getName] \
  -location [list $core_lx $core_ly] -orientation MX -exact

# Keep-outs. Cells stay 10 um clear of a pin edge, so that the router reaches
# every Metal2 pin, and 2 um clear of the other open edges.
set pin_keepout 10.0
set side_keepout 2.0
proc quad_blockage {block dbu lx ly ux uy} {
  odb::dbBlockage_create $block [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
    [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]
}
quad_blockage $block $dbu $even_x [expr {$bank_y - $pin_keepout}] $core_ux $bank_y
quad_blockage $block $dbu [expr {$even_x - $side_keepout}] [expr {$bank_y - $pin_keepout}] $even_x $core_uy
quad_blockage $block $dbu [expr {$even_x + $sram_width}] $bank_y $odd_x $core_uy
set hit_uy [expr {$core_ly + $sram_height}]
quad_blockage $block $dbu $core_lx $hit_uy [expr {$core_lx + $sram_width + $side_keepout}] [expr {$hit_uy + $pin_keepout}]
quad_blockage $block $dbu [expr {$core_lx + $sram_width}] $core_ly [expr {$core_lx + $sram_width + $side_keepout}] $hit_uy

source $::env(QUAD_DIR)/scan_swap.tcl
