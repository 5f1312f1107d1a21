# Trial of a metal-only change on the partition (make eco-trial): a spare
# inverter pair joins one net, and the base layers must equal the release's.
include = "signoff/rrf_quad.limits.toml"
design = "designs/rrf_quad.json"

[files]
synth = "build/quad/synth/rrf_quad.v"
def = "build/quad/eco_trial/rrf_quad_eco.def"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/rrf_quad_func.sdc"]

[frozen]
start = "build/quad/views/rrf_quad.def"
keep = ["base_layers"]
reason = "a fix after tape-out may change metal and vias only"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"
