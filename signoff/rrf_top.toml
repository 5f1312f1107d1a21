# Muscatel-RRF top level as built by flow/top
include = "signoff/rrf_top.limits.toml"
design = "design.json"

[files]
synth = "build/top/synth/rrf_top.v"
def = "build/top/results/ihp-sg13g2/top/base/6_final.def"
gds = "build/top/results/ihp-sg13g2/top/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# the hardened partition, from its own run
[[macro]]
name = "rrf_quad"
lef = "build/quad/views/rrf_quad.lef"
gds = "build/quad/views/rrf_quad.gds"
lib = { slow = "build/quad/views/rrf_quad_slow.lib", typical = "build/quad/views/rrf_quad_typ.lib", fast = "build/quad/views/rrf_quad_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/rrf_top_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rrf_top_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rrf_top_shift.sdc"]

# The chip's drivers and loads at every port, as the SDC sets them.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Scan pins sit on the south edge with the register port's budget. In shift
# every port keeps its function-mode budget, at the tester's slower clock.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "hit_*"
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

# The top's own flops become scan flops after the floorplan and are stitched
# into TOP_SCAN_CHAINS chains after global placement, which rewires the top's
# scan_in and scan_out bits that the RTL leaves open or ties low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in layout"

# rst_n is synchronized once at the top and once in each partition.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "an outside pin, released through rrf_reset_sync at the top and in every partition"

# In scan, test_mode hands every reset pin to rst_n past the synchronizers.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n"]
reason = "test_mode bypasses the synchronizers in scan, and the tester changes rst_n only while the clock is stopped"
