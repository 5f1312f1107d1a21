# Muscatel-RRF top level as built by flow/top
include = "signoff/rrf_top.limits.toml"
design = "design.json"

# the partition's views that the layout was built with
[vars]
quad_views = "build/top/quad_views"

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
lib = { slow = "$quad_views/rrf_quad_slow.lib", typical = "$quad_views/rrf_quad_typ.lib", fast = "$quad_views/rrf_quad_fast.lib" }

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
# points follow the outline that the partition's size gives (3756.00 x 2491.02
# um); make -f flow/top/top.mk top-power-sources writes them for a new one.
[power]
sources.VDD = [
  ["TopMetal2", 3.00, 27.91],
  ["TopMetal2", 3753.00, 27.91],
  ["TopMetal2", 3.00, 103.51],
  ["TopMetal2", 3753.00, 103.51],
  ["TopMetal2", 3.00, 179.11],
  ["TopMetal2", 3753.00, 179.11],
  ["TopMetal2", 3.00, 254.71],
  ["TopMetal2", 3753.00, 254.71],
  ["TopMetal2", 3.00, 330.31],
  ["TopMetal2", 3753.00, 330.31],
  ["TopMetal2", 3.00, 405.91],
  ["TopMetal2", 3753.00, 405.91],
  ["TopMetal2", 3.00, 481.51],
  ["TopMetal2", 3753.00, 481.51],
  ["TopMetal2", 3.00, 557.11],
  ["TopMetal2", 3753.00, 557.11],
  ["TopMetal2", 3.00, 632.71],
  ["TopMetal2", 3753.00, 632.71],
  ["TopMetal2", 3.00, 708.31],
  ["TopMetal2", 3753.00, 708.31],
  ["TopMetal2", 3.00, 783.91],
  ["TopMetal2", 3753.00, 783.91],
  ["TopMetal2", 3.00, 859.51],
  ["TopMetal2", 3753.00, 859.51],
  ["TopMetal2", 3.00, 935.11],
  ["TopMetal2", 3753.00, 935.11],
  ["TopMetal2", 3.00, 1010.71],
  ["TopMetal2", 3753.00, 1010.71],
  ["TopMetal2", 3.00, 1086.31],
  ["TopMetal2", 3753.00, 1086.31],
  ["TopMetal2", 3.00, 1161.91],
  ["TopMetal2", 3753.00, 1161.91],
  ["TopMetal2", 3.00, 1237.51],
  ["TopMetal2", 3753.00, 1237.51],
  ["TopMetal2", 3.00, 1313.11],
  ["TopMetal2", 3753.00, 1313.11],
  ["TopMetal2", 3.00, 1388.71],
  ["TopMetal2", 3753.00, 1388.71],
  ["TopMetal2", 3.00, 1464.31],
  ["TopMetal2", 3753.00, 1464.31],
  ["TopMetal2", 3.00, 1539.91],
  ["TopMetal2", 3753.00, 1539.91],
  ["TopMetal2", 3.00, 1615.51],
  ["TopMetal2", 3753.00, 1615.51],
  ["TopMetal2", 3.00, 1691.11],
  ["TopMetal2", 3753.00, 1691.11],
  ["TopMetal2", 3.00, 1766.71],
  ["TopMetal2", 3753.00, 1766.71],
  ["TopMetal2", 3.00, 1842.31],
  ["TopMetal2", 3753.00, 1842.31],
  ["TopMetal2", 3.00, 1917.91],
  ["TopMetal2", 3753.00, 1917.91],
  ["TopMetal2", 3.00, 1993.51],
  ["TopMetal2", 3753.00, 1993.51],
  ["TopMetal2", 3.00, 2069.11],
  ["TopMetal2", 3753.00, 2069.11],
  ["TopMetal2", 3.00, 2144.71],
  ["TopMetal2", 3753.00, 2144.71],
  ["TopMetal2", 3.00, 2220.31],
  ["TopMetal2", 3753.00, 2220.31],
  ["TopMetal2", 3.00, 2295.91],
  ["TopMetal2", 3753.00, 2295.91],
  ["TopMetal2", 3.00, 2371.51],
  ["TopMetal2", 3753.00, 2371.51],
  ["TopMetal2", 3.00, 2447.11],
  ["TopMetal2", 3753.00, 2447.11],
]
sources.VSS = [
  ["TopMetal2", 3.00, 37.91],
  ["TopMetal2", 3753.00, 37.91],
  ["TopMetal2", 3.00, 113.51],
  ["TopMetal2", 3753.00, 113.51],
  ["TopMetal2", 3.00, 189.11],
  ["TopMetal2", 3753.00, 189.11],
  ["TopMetal2", 3.00, 264.71],
  ["TopMetal2", 3753.00, 264.71],
  ["TopMetal2", 3.00, 340.31],
  ["TopMetal2", 3753.00, 340.31],
  ["TopMetal2", 3.00, 415.91],
  ["TopMetal2", 3753.00, 415.91],
  ["TopMetal2", 3.00, 491.51],
  ["TopMetal2", 3753.00, 491.51],
  ["TopMetal2", 3.00, 567.11],
  ["TopMetal2", 3753.00, 567.11],
  ["TopMetal2", 3.00, 642.71],
  ["TopMetal2", 3753.00, 642.71],
  ["TopMetal2", 3.00, 718.31],
  ["TopMetal2", 3753.00, 718.31],
  ["TopMetal2", 3.00, 793.91],
  ["TopMetal2", 3753.00, 793.91],
  ["TopMetal2", 3.00, 869.51],
  ["TopMetal2", 3753.00, 869.51],
  ["TopMetal2", 3.00, 945.11],
  ["TopMetal2", 3753.00, 945.11],
  ["TopMetal2", 3.00, 1020.71],
  ["TopMetal2", 3753.00, 1020.71],
  ["TopMetal2", 3.00, 1096.31],
  ["TopMetal2", 3753.00, 1096.31],
  ["TopMetal2", 3.00, 1171.91],
  ["TopMetal2", 3753.00, 1171.91],
  ["TopMetal2", 3.00, 1247.51],
  ["TopMetal2", 3753.00, 1247.51],
  ["TopMetal2", 3.00, 1323.11],
  ["TopMetal2", 3753.00, 1323.11],
  ["TopMetal2", 3.00, 1398.71],
  ["TopMetal2", 3753.00, 1398.71],
  ["TopMetal2", 3.00, 1474.31],
  ["TopMetal2", 3753.00, 1474.31],
  ["TopMetal2", 3.00, 1549.91],
  ["TopMetal2", 3753.00, 1549.91],
  ["TopMetal2", 3.00, 1625.51],
  ["TopMetal2", 3753.00, 1625.51],
  ["TopMetal2", 3.00, 1701.11],
  ["TopMetal2", 3753.00, 1701.11],
  ["TopMetal2", 3.00, 1776.71],
  ["TopMetal2", 3753.00, 1776.71],
  ["TopMetal2", 3.00, 1852.31],
  ["TopMetal2", 3753.00, 1852.31],
  ["TopMetal2", 3.00, 1927.91],
  ["TopMetal2", 3753.00, 1927.91],
  ["TopMetal2", 3.00, 2003.51],
  ["TopMetal2", 3753.00, 2003.51],
  ["TopMetal2", 3.00, 2079.11],
  ["TopMetal2", 3753.00, 2079.11],
  ["TopMetal2", 3.00, 2154.71],
  ["TopMetal2", 3753.00, 2154.71],
  ["TopMetal2", 3.00, 2230.31],
  ["TopMetal2", 3753.00, 2230.31],
  ["TopMetal2", 3.00, 2305.91],
  ["TopMetal2", 3753.00, 2305.91],
  ["TopMetal2", 3.00, 2381.51],
  ["TopMetal2", 3753.00, 2381.51],
  ["TopMetal2", 3.00, 2457.11],
  ["TopMetal2", 3753.00, 2457.11],
]
