# Setup slack of the functional SRAM paths in all four partitions
#   sta -no_init -exit scripts/sram_slack.tcl
# Function mode at the slow corner, flat, with BIST and scan in. Each macro's
# read path ends at the capture flops on its outputs, and its write and
# address paths end at its functional inputs. Limit: 0.6 ns.
set ::env(MODE) func
set ::env(CORNER) slow
source [file join [file dirname [info script]] flat_load.tcl]

set sram RM_IHPSG13_2P_512x32_c2_bm_bist
set margin 0.6
set missed 0
set macros [get_cells -hierarchical -filter "ref_name == $sram"]
if {[llength $macros] != 12} {
  puts "sram_slack: expected 12 macros, found [llength $macros]"
  exit 2
}

foreach macro $macros {
  set name [get_full_name $macro]
  set inputs [get_pins $name/* -filter "direction == input"]
  set functional [lsearch -all -inline -not -regexp [lmap pin $inputs { get_full_name $pin }] {BIST|CLK|DLY}]
  set write_slack [tcl::mathfunc::min {*}[lmap pin $functional { get_property [get_pins $pin] slack_max }]]

  set captures {}
  foreach output [get_pins $name/?_DOUT*] {
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      lappend captures $load
    }
  }
  set read_slack [tcl::mathfunc::min {*}[lmap pin $captures { get_property $pin slack_max }]]

  foreach {path slack} [list read $read_slack write $write_slack] {
    set ok [expr {$slack ne "INF" && $slack >= $margin}]
    set shown [expr {$slack eq "INF" ? "none" : [format %.3f $slack]}]
    puts [format "%-4s %-34s %-5s %7s ns (limit %.1f)" [expr {$ok ? "PASS" : "FAIL"}] $name $path $shown $margin]
    if {!$ok} {
      set missed 1
    }
  }
}

report_checks -through [get_pins -hierarchical */?_DOUT*] -path_delay max -digits 3
exit $missed
