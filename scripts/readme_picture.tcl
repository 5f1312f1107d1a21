# Small picture of the routed top for the README, written to doc/images
# by make picture, from the DEF of the last top build.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $::env(QUAD_LEF)
read_def $::env(TOP_DEF)
save_image -resolution 5.0 $::env(PICTURE)
