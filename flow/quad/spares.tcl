# Spare cell groups on a grid centred on the core

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::spare_pitch 140.0
set ::spare_anchor [list \
  [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu + $::spare_pitch / 2}] \
  [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]]
source [file join $::env(QUAD_DIR) .. spares.tcl]
