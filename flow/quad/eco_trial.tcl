# Metal-only trial: a spare inverter pair into one slack-rich net
# ECO_ODB is a copy of the routed partition, which this rewrites. ECO_SDC and
# ECO_SPEF are the final constraints and parasitics, ECO_OUT the folder for
# the DEF, netlist and summary.

set start_time [clock seconds]
set out $::env(ECO_OUT)

read_db $::env(ECO_ODB)
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_sdc $::env(ECO_SDC)
read_spef $::env(ECO_SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source [file join [file dirname [info script]] fastroute.tcl]

# free inverter pairs, by the middle of their group
set pairs {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+)_inv0$} [$inst getName] -> group]} continue
  set second [$block findInst ${group}_inv1]
  set free 1
  foreach spare [list $inst $second] {
    set tie [[$spare findITerm A] getNet]
    if {$tie eq "NULL" || ![string match spare_*_lo [$tie getName]] || [[$spare findITerm Y] getNet] ne "NULL"} {
      set free 0
    }
  }
  if {$free} {
    set box [$inst getBBox]
    lappend pairs [list $group $inst $second [$box xMin] [$box yMin]]
  }
}
if {[llength $pairs] == 0} {
  error "eco_trial: no free spare inverter pair"
}

# Candidate nets: one cell drives one data input of another, both near a
# free pair, away from clocks, scan, ties and the spares themselves.
set reach [expr {round(40.0 * $dbu)}]
set candidates {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 2} continue
  set driver ""
  set load ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      set load $iterm
    }
  }
  if {$driver eq "" || $load eq ""} continue
  set driver_cell [[$driver getInst] getMaster]
  set load_cell [[$load getInst] getMaster]
  if {[$driver_cell isBlock] || [$load_cell isBlock]} continue
  if {[regexp {^(spare_|clkbuf|clkload)} [[$driver getInst] getName]] || [string match spare_* [[$load getInst] getName]]} continue
  if {[regexp {^sg13g2_(tie|slgcp|antenna)} [$driver_cell getName]]} continue
  if {[[$load getMTerm] getName] in {CLK GATE SCD SCE RESET_B}} continue
  lassign [$driver getAvgXY] - driver_x driver_y
  lassign [$load getAvgXY] - load_x load_y
  foreach pair $pairs {
    lassign $pair group - - pair_x pair_y
    set distance [expr {abs($driver_x - $pair_x) + abs($driver_y - $pair_y) + abs($load_x - $pair_x) + abs($load_y - $pair_y)}]
    if {$distance <= 2 * $reach} {
      lappend candidates [list $distance $net $driver $load $pair]
    }
  }
}

# the nearest candidate with setup slack to spare, so that two inverter delays
# and the detour cost nothing
set chosen ""
foreach candidate [lsort -integer -index 0 $candidates] {
  lassign $candidate distance net driver load pair
  set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
  set slack [get_property $pin slack_max]
  if {$slack ne "" && $slack > 2.0 && $slack < 1e6} {
    set chosen $candidate
    break
  }
}
if {$chosen eq ""} {
  error "eco_trial: no net with 2 ns of setup slack next to a free spare pair ([llength $candidates] candidates)"
}
lassign $chosen distance net driver load pair
lassign $pair group first second
set net_name [$net getName]
set load_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
puts [format "eco_trial: %s to %s, setup slack %.3f ns, through %s and %s" \
  $net_name $load_name $slack [$first getName] [$second getName]]

# rewire: net -> inv0 -> inv1 -> load
global_route -start_incremental

# The spares and their ties are dont_touch, which forbids any change of their
# pins, so the flag is lifted for the rewiring and set again after it.
set ties {}
foreach spare [list $first $second] {
  set input [$spare findITerm A]
  set tie [$input getNet]
  lappend ties $tie
  $spare setDoNotTouch 0
  $tie setDoNotTouch 0
  $input disconnect
}
set middle [odb::dbNet_create $block eco_trial_middle]
set output [odb::dbNet_create $block eco_trial_out]
[$first findITerm A] connect $net
[$first findITerm Y] connect $middle
[$second findITerm A] connect $middle
[$second findITerm Y] connect $output
$load disconnect
$load connect $output
foreach each [concat [list $first $second $middle $output] $ties] {
  $each setDoNotTouch 1
}

set rerouted {}
foreach touched [concat [list $net] [lsort -unique $ties]] {
  if {[$touched getWire] ne "NULL"} {
    odb::dbWire_destroy [$touched getWire]
  }
  lappend rerouted [$touched getName]
}
lappend rerouted [$middle getName] [$output getName]

global_route -end_incremental
detailed_route -output_drc $out/eco_route_drc.rpt -verbose 1

# every signal net with two or more pins carries a wire
set open {}
foreach each [$block getNets] {
  if {[$each isSpecial] || [$each getSigType] ni {SIGNAL CLOCK}} continue
  if {[llength [$each getITerms]] + [llength [$each getBTerms]] < 2} continue
  if {[$each getWire] eq "NULL"} {
    lappend open [$each getName]
  }
}
if {[llength $open]} {
  error "eco_trial: [llength $open] nets without wires: [lrange $open 0 9]"
}

write_db $::env(ECO_ODB)
write_def $out/rrf_quad_eco.def
write_verilog $out/rrf_quad_eco.v

set summary [open $out/eco_trial.txt w]
puts $summary "net $net_name"
puts $summary "load $load_name"
puts $summary [format "setup_slack_ns %.3f" $slack]
puts $summary "spares [$first getName] [$second getName]"
puts $summary "nets_rewired [llength $rerouted] $rerouted"
puts $summary "seconds [expr {[clock seconds] - $start_time}]"
close $summary
puts "eco_trial: done in [expr {[clock seconds] - $start_time}] s, rewired $rerouted"
