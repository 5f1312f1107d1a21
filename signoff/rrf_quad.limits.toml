# Muscatel-RRF quadrant partition: the specification's limits.
kind = "block"
kit = "ihp-sg13g2"

# Twice the planned 17,000 cells, as a ceiling.
cells = 34000

[limits]
# The 3% static IR-drop limit is shared: 2% in a partition, 1% in the top.
ir_drop_pct = 2.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 8.62
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# The outline at the specification's 52% starting utilization, held from the
# RTL freeze on (1717.9 x 1213.4 um at the freeze, 2,084,500 um2).
[[goal]]
figure = "die_area_um2"
max = 2100000
