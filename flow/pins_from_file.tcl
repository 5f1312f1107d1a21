# Pins from the level's pin placement file
# Every signal pin is placed from the file ahead of the stock pin placer, which
# then finds none left to place, so a new layout keeps the pins of release 1.1.
if {[env_var_exists_and_non_empty PIN_PLACEMENT_FILE]} {
  source $::env(PIN_PLACEMENT_FILE)

  set unplaced {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [[lindex $bpins 0] getPlacementStatus] ne "FIRM"} {
      lappend unplaced [$bterm getName]
    }
  }
  if {[llength $unplaced] > 0} {
    error "[llength $unplaced] pins not placed by $::env(PIN_PLACEMENT_FILE): $unplaced"
  }
}
