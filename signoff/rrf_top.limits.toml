# Muscatel-RRF top level: the specification's limits.
kind = "block"
kit = "ihp-sg13g2"

# Twice the planned 12,000 cells of the top's own logic, as a ceiling.
cells = 24000

[limits]
# The 3% static IR-drop limit is shared: 2% in a partition, 1% in the top.
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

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

# Port budgets count from the mean clock arrival at the registers, which the
# link and decision blocks balance against. Each interface's budget holds in
# both directions of its handshake, so hit_ready and ring_ready get it too.
[[timing.port]]
name = "hit_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
against = "mean"

[[timing.port]]
name = "ring_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
against = "mean"

[[timing.port]]
name = "reg_*"
modes = ["func", "bist"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
against = "mean"

# Throughput, from the workload run's FIGURE lines. The requirements state
# 232 Mhits/s and 464 M triplets/s and have a sustained workload measure them,
# so both are taken over the whole run with events offered back to back:
# present hits accepted, and triplets entering the four solvers, per second.
[[goal]]
figure = "bench_sustained_hit_rate_mhz"
min = 232

[[goal]]
figure = "bench_sustained_triplet_rate_mhz"
min = 464

# The outline that the partitions' 52% starting utilization gives, with the
# spine and channels, held from the RTL freeze on (3756.0 x 2491.0 um,
# 9,356,300 um2 at the freeze).
[[goal]]
figure = "die_area_um2"
max = 9400000

# BIST of all twelve macros, from the BIST run's FIGURE line.
[[goal]]
figure = "bench_bist_cycles"
max = 25000
