# Quadrant partition, synthesis
source constraints/rrf_quad.sdc

# Synthesis takes a clear behind a path exception for untimed, and then keeps
# the enable multiplexers of every register that it clears in place of clock
# gates. Here rst_n is timed as an input from the clock edge instead, which is
# tighter than the flow's bound, and layout keeps that bound.
unset_path_exceptions -from [get_ports rst_n]
