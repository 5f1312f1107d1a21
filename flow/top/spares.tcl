# Spare cell groups in two columns along the spine and one row along the
# horizontal channel

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set south_west [[$block findInst u_quad_sw] getBBox]
set south_east [[$block findInst u_quad_se] getBBox]
set north_west [[$block findInst u_quad_nw] getBBox]
set ::spare_pitch 140.0

# The columns stand 60 um west and 80 um east of the spine's middle. Columns
# 70 um either side of it left the reset tree's recovery slack in shift mode
# 0.8 ns lower. The grid row through the channel's middle gives the channel
# its own groups.
set ::spare_anchor [list \
  [expr {([$south_west xMax] + [$south_east xMin]) / 2.0 / $dbu + 80.0}] \
  [expr {([$south_west yMax] + [$north_west yMin]) / 2.0 / $dbu}]]

# The channel's soft blockages keep placement's cells out but would also skip
# its grid points, so we lift them while the groups are placed and put them
# back unchanged afterwards.
set channel_blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] || [$box yMin] < [$south_west yMax] || [$box yMax] > [$north_west yMin]} continue
  lappend channel_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage getInstance]]
  odb::dbBlockage_destroy $blockage
}

source [file join $::env(TOP_DIR) .. spares.tcl]

set block [ord::get_db_block]
foreach saved $channel_blockages {
  lassign $saved low_x low_y high_x high_y inst
  set blockage [odb::dbBlockage_create $block $low_x $low_y $high_x $high_y $inst]
  $blockage setSoft
}
puts "spares: [llength $channel_blockages] channel blockages lifted and restored"
