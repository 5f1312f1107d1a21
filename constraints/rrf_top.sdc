# Muscatel-RRF top level, all modes
# A mode file sets rrf_mode and sources this one. Read alone, as the layout
# flow does, it leaves scan_en free, so that shift paths get hold repair too.
if {![info exists rrf_mode]} {
  set rrf_mode flow
}

# clock
if {$rrf_mode eq "shift"} {
  set clock_period 40.0
} else {
  set clock_period 8.62
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test controls
switch $rrf_mode {
  func -
  bist {
    # The system ties both test pins low in function and BIST.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
  }
  shift {
    # test_mode stays high for the whole scan test, so the reset
    # synchronizers are bypassed. scan_en is timed as an input.
    set_case_analysis 1 [get_ports test_mode]
  }
  flow {
    # The flow times function and shift paths together in one session,
    # with the synchronizers in use.
    set_case_analysis 0 [get_ports test_mode]
  }
  default {
    error "rrf_top.sdc: unknown mode $rrf_mode"
  }
}

# drivers, loads and design rules
# The hand-off timing views (rrf_views set) are written without drivers,
# because the timing model would count a driving cell into every arc.
if {![info exists rrf_views]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# hit input, west edge
set hit_inputs [get_ports {hit_data[*] hit_sop hit_eop hit_valid}]
set_input_delay {*}$outside -max 3.9 $hit_inputs
set_input_delay {*}$outside -min 0.0 $hit_inputs
set_output_delay {*}$outside -max 3.9 [get_ports hit_ready]
set_output_delay {*}$outside -min 0.0 [get_ports hit_ready]

# ring output, east edge
set ring_outputs [get_ports {ring_data[*] ring_valid}]
set_output_delay {*}$outside -max 3.4 $ring_outputs
set_output_delay {*}$outside -min 0.0 $ring_outputs
set_input_delay {*}$outside -max 3.4 [get_ports ring_ready]
set_input_delay {*}$outside -min 0.0 [get_ports ring_ready]

# register port, south edge
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_rdata[*] reg_ack}]
set_input_delay {*}$outside -max 4.3 $reg_inputs
set_input_delay {*}$outside -min 0.0 $reg_inputs
set_output_delay {*}$outside -max 4.3 $reg_outputs
set_output_delay {*}$outside -min 0.0 $reg_outputs

# scan pins, south edge, with the register port's budget
if {$rrf_mode in {shift flow}} {
  set scan_inputs [get_ports {scan_in[*] scan_en}]
} else {
  set scan_inputs [get_ports {scan_in[*]}]
}
set_input_delay {*}$outside -max 4.3 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 4.3 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# test_mode is static through a test, and gets the register port's budget, so
# that every clear behind the reset synchronizers' bypass is timed
set_input_delay {*}$outside -max 4.3 [get_ports test_mode]
set_input_delay {*}$outside -min 0.0 [get_ports test_mode]

# reset
# rst_n is asynchronous and only has to reach the synchronizers of the top
# and the partitions (in shift, every reset pin) within a bound. The clock
# may run while it rises, so removal and hold are not checked on it.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
