include = "signoff/rrf_quad.limits.toml"
design = "designs/rrf_quad.json"

[files]
synth = "build/quad/synth/rrf_quad.v"
def = "build/quad/views/rrf_quad.def"
gds = "build/quad/views/rrf_quad.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/rrf_quad_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rrf_quad_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rrf_quad_shift.sdc"]

# Partition budgets: the top registers every port, which leaves 4.3 ns on each
# side of the boundary, and hold counts from a 0 ns minimum.
[[timing.port]]
name = "*"
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "raw pin reset, released through the partition's own synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizer in scan, and the tester changes rst_n only while the clock is stopped"

# The hand-off's text views, committed in views/ (make handoff, then make
# update-views), equal the ones that this build writes.
[[rebuilt]]
committed = "views/rrf_quad*"
built = "build/views/rrf_quad*"
