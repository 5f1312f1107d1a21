# Muscatel-RRF top level as built by flow/top
include = "signoff/rrf_top.limits.toml"
design = "design.json"

# the partition's abstract and GDS that the layout was built with
[vars]
quad_views = "build/top/quad_views"

# synthesized netlist and final layout
[files]
synth = "build/top/synth/rrf_top.v"
def = "build/top/results/ihp-sg13g2/top/base/6_final.def"
gds = "build/top/results/ihp-sg13g2/top/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# the hardened partition, from its own run
[[macro]]
name = "rrf_quad"
lef = "$quad_views/rrf_quad.lef"
gds = "$quad_views/rrf_quad.gds"
# Timed through the partition's delivered Liberty, which is written from the
# same extraction as sign-off's, so the top is judged as the chip reads it.
lib = { slow = "build/handoff/rrf_quad_slow.lib", typical = "build/handoff/rrf_quad_typ.lib", fast = "build/handoff/rrf_quad_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/rrf_top_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rrf_top_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rrf_top_shift.sdc"]

# The top holds over 10,000 cells, so the kit's extra rules stay out, as a
# release run leaves them.
[decks]
extra_rules = false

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

# The writable fields of the register map are THRESHOLD [7:0] and CONTROL [0].
[[allow]]
what = "unread_input"
names = ["reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register takes write data above bit 7, so the port's upper bits are ignored"

# Each partition synchronizes the raw rst_n itself, and its own run judges
# that synchronizer.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_quad_sw.rst_n", "u_quad_se.rst_n", "u_quad_nw.rst_n", "u_quad_ne.rst_n"]
reason = "the partitions' rst_n pins lead to their own rrf_reset_sync, judged at the partition level"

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

# The chip's ring meets the west and east ends of every TopMetal2 strap. The
# points follow the outline that the partition's size gives (3691.68 x 2445.66
# um); make -f flow/top/top.mk top-power-sources writes them for a new one.
[power]
sources.VDD = [
  ["TopMetal2", 3.00, 80.83],
  ["TopMetal2", 3688.68, 80.83],
  ["TopMetal2", 3.00, 156.43],
  ["TopMetal2", 3688.68, 156.43],
  ["TopMetal2", 3.00, 232.03],
  ["TopMetal2", 3688.68, 232.03],
  ["TopMetal2", 3.00, 307.63],
  ["TopMetal2", 3688.68, 307.63],
  ["TopMetal2", 3.00, 383.23],
  ["TopMetal2", 3688.68, 383.23],
  ["TopMetal2", 3.00, 458.83],
  ["TopMetal2", 3688.68, 458.83],
  ["TopMetal2", 3.00, 534.43],
  ["TopMetal2", 3688.68, 534.43],
  ["TopMetal2", 3.00, 610.03],
  ["TopMetal2", 3688.68, 610.03],
  ["TopMetal2", 3.00, 685.63],
  ["TopMetal2", 3688.68, 685.63],
  ["TopMetal2", 3.00, 761.23],
  ["TopMetal2", 3688.68, 761.23],
  ["TopMetal2", 3.00, 836.83],
  ["TopMetal2", 3688.68, 836.83],
  ["TopMetal2", 3.00, 912.43],
  ["TopMetal2", 3688.68, 912.43],
  ["TopMetal2", 3.00, 988.03],
  ["TopMetal2", 3688.68, 988.03],
  ["TopMetal2", 3.00, 1063.63],
  ["TopMetal2", 3688.68, 1063.63],
  ["TopMetal2", 3.00, 1139.23],
  ["TopMetal2", 3688.68, 1139.23],
  ["TopMetal2", 3.00, 1214.83],
  ["TopMetal2", 3688.68, 1214.83],
  ["TopMetal2", 3.00, 1290.43],
  ["TopMetal2", 3688.68, 1290.43],
  ["TopMetal2", 3.00, 1366.03],
  ["TopMetal2", 3688.68, 1366.03],
  ["TopMetal2", 3.00, 1441.63],
  ["TopMetal2", 3688.68, 1441.63],
  ["TopMetal2", 3.00, 1517.23],
  ["TopMetal2", 3688.68, 1517.23],
  ["TopMetal2", 3.00, 1592.83],
  ["TopMetal2", 3688.68, 1592.83],
  ["TopMetal2", 3.00, 1668.43],
  ["TopMetal2", 3688.68, 1668.43],
  ["TopMetal2", 3.00, 1744.03],
  ["TopMetal2", 3688.68, 1744.03],
  ["TopMetal2", 3.00, 1819.63],
  ["TopMetal2", 3688.68, 1819.63],
  ["TopMetal2", 3.00, 1895.23],
  ["TopMetal2", 3688.68, 1895.23],
  ["TopMetal2", 3.00, 1970.83],
  ["TopMetal2", 3688.68, 1970.83],
  ["TopMetal2", 3.00, 2046.43],
  ["TopMetal2", 3688.68, 2046.43],
  ["TopMetal2", 3.00, 2122.03],
  ["TopMetal2", 3688.68, 2122.03],
  ["TopMetal2", 3.00, 2197.63],
  ["TopMetal2", 3688.68, 2197.63],
  ["TopMetal2", 3.00, 2273.23],
  ["TopMetal2", 3688.68, 2273.23],
  ["TopMetal2", 3.00, 2348.83],
  ["TopMetal2", 3688.68, 2348.83],
  ["TopMetal2", 3.00, 2424.43],
  ["TopMetal2", 3688.68, 2424.43],
]
sources.VSS = [
  ["TopMetal2", 3.00, 90.83],
  ["TopMetal2", 3688.68, 90.83],
  ["TopMetal2", 3.00, 166.43],
  ["TopMetal2", 3688.68, 166.43],
  ["TopMetal2", 3.00, 242.03],
  ["TopMetal2", 3688.68, 242.03],
  ["TopMetal2", 3.00, 317.63],
  ["TopMetal2", 3688.68, 317.63],
  ["TopMetal2", 3.00, 393.23],
  ["TopMetal2", 3688.68, 393.23],
  ["TopMetal2", 3.00, 468.83],
  ["TopMetal2", 3688.68, 468.83],
  ["TopMetal2", 3.00, 544.43],
  ["TopMetal2", 3688.68, 544.43],
  ["TopMetal2", 3.00, 620.03],
  ["TopMetal2", 3688.68, 620.03],
  ["TopMetal2", 3.00, 695.63],
  ["TopMetal2", 3688.68, 695.63],
  ["TopMetal2", 3.00, 771.23],
  ["TopMetal2", 3688.68, 771.23],
  ["TopMetal2", 3.00, 846.83],
  ["TopMetal2", 3688.68, 846.83],
  ["TopMetal2", 3.00, 922.43],
  ["TopMetal2", 3688.68, 922.43],
  ["TopMetal2", 3.00, 998.03],
  ["TopMetal2", 3688.68, 998.03],
  ["TopMetal2", 3.00, 1073.63],
  ["TopMetal2", 3688.68, 1073.63],
  ["TopMetal2", 3.00, 1149.23],
  ["TopMetal2", 3688.68, 1149.23],
  ["TopMetal2", 3.00, 1224.83],
  ["TopMetal2", 3688.68, 1224.83],
  ["TopMetal2", 3.00, 1300.43],
  ["TopMetal2", 3688.68, 1300.43],
  ["TopMetal2", 3.00, 1376.03],
  ["TopMetal2", 3688.68, 1376.03],
  ["TopMetal2", 3.00, 1451.63],
  ["TopMetal2", 3688.68, 1451.63],
  ["TopMetal2", 3.00, 1527.23],
  ["TopMetal2", 3688.68, 1527.23],
  ["TopMetal2", 3.00, 1602.83],
  ["TopMetal2", 3688.68, 1602.83],
  ["TopMetal2", 3.00, 1678.43],
  ["TopMetal2", 3688.68, 1678.43],
  ["TopMetal2", 3.00, 1754.03],
  ["TopMetal2", 3688.68, 1754.03],
  ["TopMetal2", 3.00, 1829.63],
  ["TopMetal2", 3688.68, 1829.63],
  ["TopMetal2", 3.00, 1905.23],
  ["TopMetal2", 3688.68, 1905.23],
  ["TopMetal2", 3.00, 1980.83],
  ["TopMetal2", 3688.68, 1980.83],
  ["TopMetal2", 3.00, 2056.43],
  ["TopMetal2", 3688.68, 2056.43],
  ["TopMetal2", 3.00, 2132.03],
  ["TopMetal2", 3688.68, 2132.03],
  ["TopMetal2", 3.00, 2207.63],
  ["TopMetal2", 3688.68, 2207.63],
  ["TopMetal2", 3.00, 2283.23],
  ["TopMetal2", 3688.68, 2283.23],
  ["TopMetal2", 3.00, 2358.83],
  ["TopMetal2", 3688.68, 2358.83],
]

# The hand-off's text views, committed in views/ (make handoff, then make
# update-views), equal the ones that this build writes.
[[rebuilt]]
committed = "views/rrf_top*"
built = "build/views/rrf_top*"
