# Scan chains stitched by location after the first global placement
# Flops are cut into horizontal bands of equal count, one band a chain. Each
# chain runs east along the lower half of its band and back west along the
# upper half, so both of its ends lie near the port edge.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_limit 450

# Spare flops stay out of the chains, their scan pins tied low.
set flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  if {[[$inst getMaster] findMTerm SCD] ne "NULL" && [[$inst findITerm SCD] getNet] eq "NULL"} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
set count [llength $flops]
if {$chains == 0} {
  error "scan: the design has no scan_in ports"
}
if {$count > $chains * $scan_limit} {
  puts "scan: warning: $count flops need [expr {($count + $scan_limit - 1) / $scan_limit}] chains of $scan_limit at most, the port list has $chains"
}

# A flop whose Q synthesis left unread gets a net for the chain.
proc scan_output {block flop} {
  set q [$flop findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block "[$flop getName]__scan_q"]
  }
  return [$q getNet]
}

# scan map: chain, position from scan_in, flop
set map [open $::env(RESULTS_DIR)/rrf_quad_scan_map.txt w]
puts $map "# chain position flop"

set by_height [lsort -integer -index 2 $flops]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set end [expr {($chain + 1) * $count / $chains}]
  set band [lrange $by_height $start [expr {$end - 1}]]
  set half [expr {[llength $band] / 2}]
  set order [concat \
    [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $band $half end]]]
  set start $end

  # scan_in to the first flop
  set first [lindex $order 0 0]
  set port_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
  [$first findITerm SCD] connect $port_in

  set position 0
  foreach entry $order {
    puts $map "$chain $position [[lindex $entry 0] getName]"
    incr position
  }

  set previous $first
  foreach entry [lrange $order 1 end] {
    set flop [lindex $entry 0]
    [$flop findITerm SCD] connect [scan_output $block $previous]
    set previous $flop
  }

  # last flop to scan_out through a buffer, in place of the tie of the RTL
  set port_out [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_out getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    if {[string match "sg13g2_tie*" [[$driver getMaster] getName]]} {
      set left 0
      foreach other [$driver getITerms] {
        if {[$other getNet] ne "NULL" && ![$other isSpecial]} {
          incr left
        }
      }
      if {$left == 0} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_out_buf_$chain"]
  [$buffer findITerm A] connect [scan_output $block $previous]
  [$buffer findITerm X] connect $port_out
  lassign [$previous getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  puts "scan: chain $chain has [llength $order] flops"
}
close $map
global_connect
