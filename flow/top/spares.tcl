# Spare cell groups in two columns along the spine
# The channel is a soft keep-out for repeaters, so its grid points are
# skipped like those on the partitions.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set south_west [[$block findInst u_quad_sw] getBBox]
set south_east [[$block findInst u_quad_se] getBBox]
set north_west [[$block findInst u_quad_nw] getBBox]
set ::spare_pitch 140.0
set ::spare_anchor [list \
  [expr {([$south_west xMax] + [$south_east xMin]) / 2.0 / $dbu + $::spare_pitch / 2}] \
  [expr {([$south_west yMax] + [$north_west yMin]) / 2.0 / $dbu}]]
source [file join $::env(TOP_DIR) .. spares.tcl]
