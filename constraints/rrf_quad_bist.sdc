# Quadrant partition, memory BIST mode
create_clock -name clk -period 8.62 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# test pins
# BIST runs at speed on the functional clock with scan off and the reset
# synchronizer in use. It is started by the bist_start pulse, so no static pin
# selects it and every path stays timed as in function mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/rrf_quad_drive.sdc
source constraints/rrf_quad_ports.sdc
