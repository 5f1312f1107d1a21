# Quadrant partition, scan shift mode
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# test pins
# The tester holds scan_en high through the shift, which also opens every
# clock gate, and test_mode high, which hands the reset to the rst_n pin.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/rrf_quad_drive.sdc
source constraints/rrf_quad_ports.sdc
