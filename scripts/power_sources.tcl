# Feed points at both ends of the top's TopMetal2 straps, as sign-off's [power] table
#   DEF=build/top/results/ihp-sg13g2/top/base/6_final.def QUAD_LEF=build/top/quad_views/rrf_quad.lef \
#     openroad -no_init -exit scripts/power_sources.tcl
# The chip's ring meets the straps at the west and east die edges. The points
# move with the outline, so they are written again when the partition's size
# changes.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(QUAD_LEF)
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set west 3.0
set east [expr {double([$die xMax]) / $dbu - 3.0}]

foreach net {VDD VSS} {
  set middles {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
      lappend middles [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    }
  }
  if {![llength $middles]} {
    error "power_sources: $net has no TopMetal2 strap"
  }
  puts "sources.$net = \["
  foreach y [lsort -real -unique $middles] {
    puts [format {  ["TopMetal2", %.2f, %.2f],} $west $y]
    puts [format {  ["TopMetal2", %.2f, %.2f],} $east $y]
  }
  puts "\]"
}
