# Lift the TopMetal1 blockages that kept the grid off the partitions
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "TopMetal1"} {
    odb::dbObstruction_destroy $obstruction
  }
}

source [file join [file dirname [info script]] spares.tcl]
