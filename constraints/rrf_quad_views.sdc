# Quadrant partition, constraints for the abstract timing views
# The views are written without input drivers, because the timing model would
# count the driving cell into every arc from a port.
create_clock -name clk -period 8.62 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

source constraints/rrf_quad_ports.sdc
