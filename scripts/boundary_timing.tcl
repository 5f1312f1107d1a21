# Setup and hold slack at the partition boundary, by port group
#   LEVEL=flat MODE=func CORNER=slow sta -no_init -exit scripts/boundary_timing.tcl
# LEVEL flat times both levels together, top times the top against the
# partition's Liberty views (QUAD_VIEWS), and quad the partition alone against
# its port budgets. Prints one line per group and direction with the worst path
# through the partition pins. Exits 2 when a group finds no path.
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "flat"}]
if {$level eq "flat"} {
  source [file join [file dirname [info script]] flat_load.tcl]
} else {
  source [file join [file dirname [info script]] level_load.tcl]
}

set groups {
  ingress   in    {in_valid in_data[*]}
  ingress   out   {in_ready}
  candidate out   {cand_valid cand_data[*]}
  candidate in    {cand_ready}
  control   in    {threshold[*] bist_start}
  status    out   {bist_done bist_fail[*] cleared hit_dropped triplet_issued vote_done}
  test      in    {scan_en test_mode scan_in[*]}
  test      out   {scan_out[*]}
  reset     in    {rst_n}
}

set missing 0
foreach {group direction ports} $groups {
  set pins {}
  foreach port $ports {
    if {$level eq "quad"} {
      lappend pins {*}[get_ports $port]
      continue
    }
    foreach partition $partitions {
      lappend pins {*}[get_pins $partition/$port]
    }
  }

  # rst_n has no hold check, because its release is synchronized
  set checks [expr {$group eq "reset" ? {max} : {max min}}]
  foreach check $checks {
    set ends [find_timing_paths -through $pins -path_delay $check -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      puts [format "boundary %-4s %-5s %-4s %-9s %-3s %-3s none" $level $mode $corner $group $direction $check]
      set missing 1
      continue
    }
    set worst [lindex $ends 0]
    foreach end $ends {
      if {[get_property $end slack] < [get_property $worst slack]} {
        set worst $end
      }
    }
    puts [format "boundary %-4s %-5s %-4s %-9s %-3s %-3s %7.3f ns  %s -> %s" $level $mode $corner $group $direction $check \
      [get_property $worst slack] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  }
}
exit [expr {$missing ? 2 : 0}]
