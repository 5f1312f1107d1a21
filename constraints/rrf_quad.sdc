# Quadrant partition, flow constraints
create_clock -name clk -period 8.62 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# scan_en and test_mode stay free here, so that repair sees both the shift
# and the capture paths; the mode files hold them by case analysis.

source constraints/rrf_quad_drive.sdc
source constraints/rrf_quad_ports.sdc
