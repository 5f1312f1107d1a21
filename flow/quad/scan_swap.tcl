# Scan flops in place of the flops, before placement
# The kit's scan flops have the pins of their plain twins plus SCD and SCE, so
# each flop is rebuilt under its own name with its nets, and its SCE goes to
# scan_en. SCD stays open until the chains are stitched after placement.

source $::env(QUAD_DIR)/scan_cells.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

set swapped 0
foreach inst [scan_candidates $block] {
  set name [$inst getName]
  set twin [$db findMaster [dict get $::scan_twin [[$inst getMaster] getName]]]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${name}__plain"
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}

# Clock gates inferred by synthesis come with their test enable tied low, and
# several may share one tie cell, so the ties go once all gates are moved.
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}
set ties {}
foreach inst $gates {
  set test_enable [$inst findITerm SCE]
  set tie [$test_enable getNet]
  if {$tie eq $scan_enable} {
    continue
  }
  $test_enable disconnect
  if {$tie ne "NULL" && [lsearch -exact $ties $tie] < 0} {
    lappend ties $tie
  }
  $test_enable connect $scan_enable
}
foreach tie $ties {
  if {[llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
    set driver [[lindex [$tie getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tie
    }
  }
}

puts "scan: $swapped flops swapped to scan flops"
