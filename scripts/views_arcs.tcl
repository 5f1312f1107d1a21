# Port arcs of a level (DESIGN rrf_quad or rrf_top), from its netlist or from
# its timing view. scripts/views_arcs.py runs this in OpenSTA and compares
# the two sides.
#   SIDE=drive    netlist, SPEF and SDC as delivered: the slew that the SDC's
#                 driver gives at each input pin
#   SIDE=netlist  the same, with those slews set at the pins in place of the
#                 driver, and the arcs measured from the pins
#   SIDE=view     the Liberty view in a wrapper with the same pin slews and load
# With HELD_SLEW set, the netlist side holds every data input but the one
# being timed at that slew in late timing, as the view writer does.
# Every arc counts from the clk pin with the clock edge at 0, without
# uncertainty or source latency, as write_timing_model counts it.
set side $::env(SIDE)
set corner $::env(CORNER)
set cell_lib [dict get {
  slow sg13g2_stdcell_slow_1p08V_125C
  typ sg13g2_stdcell_typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C
} $corner]
set sram_lib [dict get {
  slow slow_1p08V_125C
  typ typ_1p20V_25C
  fast fast_1p32V_m55C
} $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cell_lib.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram_lib.lib
set design $::env(DESIGN)
# the partition's view of this corner, for the top
if {[info exists ::env(MACRO_LIB)]} {
  read_liberty $::env(MACRO_LIB)
}

proc ns {seconds} {
  format %.5f [expr {$seconds * 1e9}]
}

proc read_slews {} {
  set slews {}
  set handle [open $::env(SLEWS)]
  foreach line [split [read $handle] \n] {
    if {[lindex $line 0] eq "slew"} {
      dict set slews [lindex $line 1] [lrange $line 2 3]
    }
  }
  close $handle
  return $slews
}

proc set_pin_slews {} {
  dict for {port slew} [read_slews] {
    set_input_transition -rise [lindex $slew 0] [get_ports $port]
    set_input_transition -fall [lindex $slew 1] [get_ports $port]
  }
}

# sessions
if {$side eq "view"} {
  read_liberty $::env(LIB)
  read_verilog $::env(WRAPPER)
  link_design ${design}_wrapper
  create_clock -name clk -period $::env(PERIOD) [get_ports clk]
  set_propagated_clock [all_clocks]
  set_load $::env(LOAD) [all_outputs]
  set_pin_slews
} else {
  read_verilog $::env(NETLIST)
  link_design $design
  if {$side eq "netlist"} {
    # The pins get the driver's slew below, and the arcs then count from the
    # pins as the view's do. OpenSTA gives a driving cell precedence over an
    # input transition, so the SDC's drivers are set aside while it is read,
    # and so are its port delays, which count from a register's clock pin
    # (unset_input_delay on those crashes OpenSTA), and the bound on rst_n,
    # which the partition's views time as a recovery check. The derates are
    # kept for the checks at the inputs, below.
    set commands {set_driving_cell set_input_delay set_output_delay set_max_delay set_timing_derate}
    foreach command $commands {
      rename $command sdc_$command
      proc $command {args} "lappend ::set_aside($command) \$args"
    }
    read_sdc $::env(SDC)
    foreach command $commands {
      rename $command {}
      rename sdc_$command $command
      puts "set aside $command: [llength [lindex [array get ::set_aside $command] 1]]"
    }
  } else {
    read_sdc $::env(SDC)
  }
  read_spef $::env(SPEF)
  if {$side eq "drive"} {
    puts "period [get_property [get_clocks clk] period]"
    foreach port [get_ports -filter "direction == input"] {
      puts "slew [get_full_name $port] [get_property $port slew_max_rise] [get_property $port slew_max_fall]"
    }
    exit
  }

  # the conditions that the views are written in
  set_clock_uncertainty -setup 0 [get_clocks clk]
  set_clock_uncertainty -hold 0 [get_clocks clk]
  set_clock_latency -source 0 [get_clocks clk]
  # The partition's views are written without case analysis, the top's in
  # the function mode, as the stand-alone SDC sets it.
  if {$design eq "rrf_quad"} {
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  set_pin_slews
}

set period [expr {[get_property [get_clocks clk] period]}]
set_output_delay 0 -clock clk [all_outputs]

# For setup the view writer holds every other input at the slew limit, and a
# gate that several inputs share passes on the slowest of their slews. Its
# hold arcs follow the inputs' own slews, so early timing keeps them.
set data_inputs [get_ports -filter "direction == input && name != clk"]
set held [expr {$side eq "netlist" && [info exists ::env(HELD_SLEW)]}]
if {$held} {
  set pin_slews [read_slews]
  set_input_transition -max $::env(HELD_SLEW) $data_inputs
}

# Slack of the worst path, or "" where there is none. A path end lives only
# until the next search, so only its slack leaves this proc.
proc worst_slack {args} {
  foreach path_end [find_timing_paths {*}$args -group_path_count 50 -endpoint_path_count 1] {
    return [$path_end slack]
  }
  return ""
}

# clock to output
# The inputs have no delay yet, so every path to an output starts at a
# register or a macro.
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach direction {rise fall} {
    set late [worst_slack -${direction}_to $port -path_delay max]
    set early [worst_slack -${direction}_to $port -path_delay min]
    if {$late eq "" || $early eq ""} {
      puts "none clock_to_output $name $direction"
      continue
    }
    puts "arc clock_to_output_max $name $direction [ns [expr {$period * 1e-9 - $late}]]"
    puts "arc clock_to_output_min $name $direction [ns $early]"
  }
}

# setup and hold at the inputs, and paths through to an output
proc check_slack {direction port path_delay} {
  foreach path_end [find_timing_paths -${direction}_from $port -path_delay $path_delay \
                      -group_path_count 50 -endpoint_path_count 1] {
    if {![$path_end is_output_delay]} {
      return [$path_end slack]
    }
  }
  return ""
}

proc through_path {direction port path_delay} {
  foreach path_end [find_timing_paths -${direction}_from $port -to [all_outputs] -path_delay $path_delay \
                      -group_path_count 1 -endpoint_path_count 1] {
    return [list [get_full_name [[$path_end vertex] pin]] [$path_end slack]]
  }
  return ""
}

set_input_delay 0 -clock clk $data_inputs

# The views carry the constraints' derates in their setup and hold arcs,
# where a chip's timer does not derate them again, and leave the delay arcs
# nominal, so the netlist's checks are timed derated.
if {$side eq "netlist"} {
  foreach derate $::set_aside(set_timing_derate) {
    set_timing_derate {*}$derate
  }
}
foreach port $data_inputs {
  set name [get_full_name $port]
  if {$held} {
    lassign [dict get $pin_slews $name] rise fall
    set_input_transition -max -rise $rise $port
    set_input_transition -max -fall $fall $port
  }
  foreach direction {rise fall} {
    set setup [check_slack $direction $port max]
    if {$setup eq ""} {
      puts "none setup $name $direction"
    } else {
      puts "arc setup $name $direction [ns [expr {$period * 1e-9 - $setup}]]"
    }
    set hold [check_slack $direction $port min]
    if {$hold eq ""} {
      puts "none hold $name $direction"
    } else {
      puts "arc hold $name $direction [ns [expr {-$hold}]]"
    }
    foreach path_delay {max min} {
      set through [through_path $direction $port $path_delay]
      if {$through ne ""} {
        lassign $through output slack
        set arrival [expr {$path_delay eq "max" ? $period * 1e-9 - $slack : $slack}]
        puts "arc through_$path_delay $name>$output $direction [ns $arrival]"
      }
    }
  }
  if {$held} {
    set_input_transition -max $::env(HELD_SLEW) $port
  }
}
puts "done $side $corner"
