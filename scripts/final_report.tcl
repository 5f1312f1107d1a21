# Final timing report of one level for one mode and corner, timed as sign-off times it
# LEVEL, MODE, CORNER, DEF, SPEF and QUAD_VIEWS as in level_load.tcl. REPORT
# names the file for the worst paths; the summary line goes to the log.
source [file join [file dirname [info script]] level_load.tcl]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set report $::env(REPORT)
set digits 4
set heading "rrf_$level, $mode mode, $corner corner ($corner_name)"
set file [open $report w]
puts $file "Final timing of $heading"
puts $file "Layout [file tail $layout], parasitics [file tail $spef], constraints constraints/rrf_${level}_$mode.sdc"
close $file
report_worst_slack -max -digits $digits >> $report
report_worst_slack -min -digits $digits >> $report
report_tns -max -digits $digits >> $report
report_tns -min -digits $digits >> $report
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits $digits >> $report
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits $digits >> $report

set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "final %-4s %-5s %-4s setup %+.4f hold %+.4f setup_tns %+.4f hold_tns %+.4f setup_violations %d hold_violations %d" \
  $level $mode $corner $setup $hold [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
  [expr {[sta::total_negative_slack_cmd min] * 1e9}] [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
