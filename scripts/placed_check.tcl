# Placement legality and supply hookup of the placed partition, for the
# landing checks
#   DEF=placed.def openroad -no_init -exit scripts/placed_check.tcl
# Run from the project root. Prints one line per check and exits 1 on a miss.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set failures 0

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $::env(DEF)
set block [ord::get_db_block]

# legal placement, macros included
set legal [expr {![catch {check_placement -verbose} message]}]
result placement $legal [expr {$legal ? "check_placement is clean" : $message}]

# macros inside the core and not overlapping each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set outside {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
result macros-inside [expr {[llength $outside] == 0 && [llength $macros] == 3}] \
  "[llength $macros] macros, outside the core: [expr {[llength $outside] ? $outside : {none}}]"

set overlaps {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend overlaps "[[lindex $macros $i] getName]/[[lindex $macros $j] getName]"
    }
  }
}
result macros-apart [expr {[llength $overlaps] == 0}] "overlapping pairs: [expr {[llength $overlaps] ? $overlaps : {none}}]"

# every supply pin of every instance on a supply net
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result supplies [expr {[llength $open_pins] == 0}] \
  "[llength $open_pins] supply pins off their supply net[expr {[llength $open_pins] ? ": [lrange $open_pins 0 4]" : ""}]"

# each supply net in one piece down to the rails and macro pins
foreach name {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $name} message]}]
  result grid-$name $ok [expr {$ok ? "check_power_grid is clean" : $message}]
}

if {$failures} {
  puts "placed_check: $failures checks failed"
  exit 1
}
puts "placed_check: every check passed"
