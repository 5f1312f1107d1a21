include = "signoff/rrf_quad.limits.toml"
design = "designs/rrf_quad.json"

[files]
synth = "build/quad/synth/rrf_quad.v"
def = "build/quad/out/rrf_quad.def"
gds = "build/quad/out/rrf_quad.gds"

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
reason = "test_mode hands the reset to the pin, which the tester drives in step with the shift clock"
