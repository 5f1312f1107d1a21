# Top level, synthesis
source constraints/rrf_top.sdc

# Synthesis takes a clear behind a path exception for untimed, and then keeps
# the enable multiplexers of every register that it clears in place of clock
# gates. Here rst_n is timed as an input from the clock edge instead, which is
# tighter than the flow's bound, and layout keeps that bound.
unset_path_exceptions -from [get_ports rst_n]
set_input_delay {*}$outside 0.0 [get_ports rst_n]
