# Scan flops for the top's own registers
# Every flop of the top becomes its scan twin with SCE on scan_en. The reset
# synchronizer's stages stay plain, because a chain through them would load
# their first stage. scan_stitch.tcl wires SCD once the flops are placed.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_swap.tcl: scan_en drives no net"
}

# odb swaps only masters with the same pins, so each flop is made anew under
# its own name and its connections are carried over
set swapped 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![dict exists $scan_twins $cell]} continue
  set name [$inst getName]
  if {[string match u_reset_sync* $name]} continue
  set connections {}
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL"} {
      lappend connections [[$pin getMTerm] getName] [$pin getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $cell]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}

# Clock gates that synthesis inferred come with their test enable tied low,
# which would stop the flops behind them in shift.
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}
foreach inst $gates {
  set test_enable [$inst findITerm SCE]
  set tie [$test_enable getNet]
  if {$tie eq $scan_enable} continue
  $test_enable disconnect
  if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
    set driver [[lindex [$tie getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tie
    }
  }
  $test_enable connect $scan_enable
}

set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^sg13g2_d(fr|ll|lh)}]]
puts "scan_swap.tcl: $swapped flops swapped, [llength $gates] clock gates on scan_en, $plain plain flops or latches left"
