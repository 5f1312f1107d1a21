# Top power grid
# Metal1 rails in the spine and channels, TopMetal1 straps between the
# partitions, and TopMetal2 straps over everything. Over a partition the
# TopMetal2 straps land on its TopMetal1 supply pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# one TopMetal2 pair along the middle of the horizontal channel, the rest at
# the same pitch, so the channel's rows get a strap of their own
set strap_width 6.0
set strap_spacing 4.0
set strap_pitch 75.6
set south_west [[$block findInst u_quad_sw] getBBox]
set north_west [[$block findInst u_quad_nw] getBBox]
set channel_middle [expr {double([$south_west yMax] + [$north_west yMin]) / 2 / $dbu - double([$core yMin]) / $dbu}]
set strap_offset [expr {fmod($channel_middle - $strap_width - $strap_spacing / 2, $strap_pitch)}]

# pdngen lets a strap run over a block pin of its own net, so the spine's
# TopMetal1 straps would cross the partitions. Blockages over them keep the
# straps in the spine and channels. pdn_post.tcl removes them after pdngen.
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rrf_quad"} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block $top_metal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid top -layer TopMetal2 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# partitions: their TopMetal1 pins join the TopMetal2 straps above
define_pdn_grid -name partitions -macro -instances {u_quad_.*} -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

