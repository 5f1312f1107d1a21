# Scan chains of the top, stitched by location after global placement
# The scan flops are split by x into two columns per chain. A chain runs up
# its first column and back down its second, so both of its ends lie near the
# scan pins on the south edge of the spine.
set block [ord::get_db_block]

set package [file join [file dirname [info script]] ../../rtl/rrf_pkg.sv]
if {![regexp {TOP_SCAN_CHAINS\s*=\s*(\d+)} [read [open $package]] -> chains]} {
  error "scan_stitch.tcl: no TOP_SCAN_CHAINS in $package"
}

# Spare flops stay out of the chains, their scan pins tied low.
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} continue
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    error "scan_stitch.tcl: [$inst getName] is stitched already"
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set count [llength $flops]
if {$count == 0} {
  error "scan_stitch.tcl: no scan flops"
}

# scan map for the test team: chain, position from scan_in, flop
set map [open $::env(RESULTS_DIR)/rrf_top_scan_map.txt w]
puts $map "# chain position flop"

set columns [expr {2 * $chains}]
set by_x [lsort -integer -index 1 $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set order {}
  foreach column [list [expr {2 * $chain}] [expr {2 * $chain + 1}]] {
    set first [expr {$column * $count / $columns}]
    set last [expr {($column + 1) * $count / $columns - 1}]
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -integer $direction -index 2 [lrange $by_x $first $last]]
  }

  # scan_in feeds the first flop, each Q the next SCD, the last Q scan_out
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous
  }
  set position 0
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SCD] connect $previous
    puts $map "$chain $position [$inst getName]"
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_$position"]
      $output connect $previous
    }
    incr position
  }

  # the RTL ties the top's own scan_out bits low
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
    set driver [[lindex [$tied getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tied
    }
  }
  puts "scan_stitch.tcl: chain $chain has [llength $order] flops"
}
close $map
