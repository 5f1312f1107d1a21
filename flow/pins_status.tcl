# Status of the pins from the file
# place_pin leaves a pin FIRM where the stock placer leaves it PLACED, and the
# status is written into the DEF. The pins go back to PLACED and the step's
# database is written again, so every later step reads the same database as
# after the stock placer.
if {[env_var_exists_and_non_empty PIN_PLACEMENT_FILE]} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] eq "FIRM"} {
        $bpin setPlacementStatus PLACED
      }
    }
  }
  orfs_write_db $::env(RESULTS_DIR)/3_2_place_iop.odb
  write_pin_placement $::env(RESULTS_DIR)/3_2_place_iop.tcl
}
