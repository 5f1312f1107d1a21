# Flat setup and hold across both levels, one mode and corner a run
#   MODE=func CORNER=slow sta -no_init -exit scripts/flat_timing.tcl
# Exits 1 on a negative slack and 2 when the inputs are missing.
source [file join [file dirname [info script]] flat_load.tcl]

proc figure {command} {
  with_output_to_variable text $command
  if {![regexp {(-?[0-9.]+|INF)\s*$} [string trim $text] -> value]} {
    error "flat_timing: no figure in '$text'"
  }
  return $value
}

set setup [figure {report_worst_slack -max -digits 3}]
set tns [figure {report_tns -max -digits 3}]
set hold [figure {report_worst_slack -min -digits 3}]
set hold_tns [figure {report_tns -min -digits 3}]
puts [format "flat %-5s %-4s WNS %s ns  TNS %s ns  hold %s ns  hold TNS %s ns" $mode $corner $setup $tns $hold $hold_tns]

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew capacitance fanout} -digits 3
report_checks -path_delay min -digits 3

# The worst setup path from an input port to a register is always listed,
# because its launch latency is the port delays' reference that the views'
# read-back takes at each corner.
report_checks -path_delay max -from [all_inputs -no_clocks] -to [all_registers -data_pins] -digits 3

set missed 0
foreach {name value} [list setup $setup hold $hold] {
  if {$value ne "INF" && $value < 0} {
    puts "flat_timing: $name slack $value ns in $mode at $corner"
    set missed 1
  }
}
exit $missed
