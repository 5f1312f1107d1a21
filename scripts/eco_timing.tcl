# Slack of release 1.2's metal fix at the top: the flops and ports that the
# spare gates feed, for one mode and corner. LEVEL is top; the rest as in
# level_load.tcl.
source [file join [file dirname [info script]] level_load.tcl]

set digits 4
set endpoints {
  {u_sorter.outgoing[28]$_DFFE_PP_/D} pin
  {u_sorter.skid[28]$_DFFE_PP_/D} pin
  {u_sorter.ring_data[28]$_DFFE_PP_/D} pin
  {ring_data[28]} port
  {u_regs.reg_rdata[0]$_DFF_PP0_/D} pin
  {u_regs.reg_rdata[1]$_DFF_PP0_/D} pin
  {reg_rdata[0]} port
  {reg_rdata[1]} port
}

foreach {name kind} $endpoints {
  if {$kind eq "pin"} {
    set target [get_pins -quiet $name]
  } else {
    set target [get_ports -quiet $name]
  }
  if {[llength $target] != 1} {
    error "eco_timing: no $kind $name"
  }
  set slack {}
  foreach delay {max min} {
    set path [find_timing_paths -to $target -path_delay $delay -group_path_count 1]
    if {[llength $path] != 1} {
      error "eco_timing: no $delay path to $name"
    }
    lappend slack [get_property [lindex $path 0] slack]
    report_checks -to $target -path_delay $delay -fields {slew cap} -digits $digits
  }
  puts [format "eco %-5s %-4s %-36s setup %+.4f hold %+.4f" $mode $corner $name {*}$slack]
}
