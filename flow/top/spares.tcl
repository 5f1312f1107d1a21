# Spare cell groups in two columns along the spine
# The channel is a soft keep-out for repeaters, so its grid points are
# skipped like those on the partitions.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set south_west [[$block findInst u_quad_sw] getBBox]
set south_east [[$block findInst u_quad_se] getBBox]
set north_west [[$block findInst u_quad_nw] getBBox]
set ::spare_pitch 140.0

# The columns stand 60 um west and 80 um east of the spine's middle. Columns
# 70 um either side of it left the reset tree's recovery slack in shift mode
# 0.8 ns lower.
set ::spare_anchor [list \
  [expr {([$south_west xMax] + [$south_east xMin]) / 2.0 / $dbu + 80.0}] \
  [expr {([$south_west yMax] + [$north_west yMin]) / 2.0 / $dbu}]]
source [file join $::env(TOP_DIR) .. spares.tcl]
