# Quadrant partition: derates, loads, port budgets and design rules

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# loads
set_load 0.010 [all_outputs]

# design rules
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.2 [get_clocks clk]

# Port budgets count from the mean clock arrival at the registers, so they
# follow the tree once it is built. The top registers every partition port,
# which leaves 4.3 ns on each side of the boundary.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ingress from the distributor
set_input_delay {*}$outside -max 4.3 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$outside -max 4.3 [get_ports in_ready]
set_output_delay {*}$outside -min 0.0 [get_ports in_ready]

# candidates to the sorter
set_output_delay {*}$outside -max 4.3 [get_ports {cand_valid cand_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {cand_valid cand_data[*]}]
set_input_delay {*}$outside -max 4.3 [get_ports cand_ready]
set_input_delay {*}$outside -min 0.0 [get_ports cand_ready]

# control and status
set_input_delay {*}$outside -max 4.3 [get_ports {threshold[*] bist_start}]
set_input_delay {*}$outside -min 0.0 [get_ports {threshold[*] bist_start}]
set_output_delay {*}$outside -max 4.3 [get_ports {bist_done bist_fail[*] cleared hit_dropped triplet_issued vote_done}]
set_output_delay {*}$outside -min 0.0 [get_ports {bist_done bist_fail[*] cleared hit_dropped triplet_issued vote_done}]

# test
set_input_delay {*}$outside -max 4.3 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max 4.3 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# rst_n is the raw pin reset. It asserts asynchronously and only the reset
# synchronizer samples its release (test_mode bypasses that), so it gets a
# bound on its wire and reset tree in place of a clocked budget.
set_input_delay {*}$outside 0.0 [get_ports rst_n]
set_max_delay 4.3 -ignore_clock_latency -from [get_ports rst_n]
# no hold check against an asynchronous release
set_false_path -hold -from [get_ports rst_n]
