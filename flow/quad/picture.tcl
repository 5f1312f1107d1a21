# Picture of a partition DEF, in OpenROAD with QT_QPA_PLATFORM=offscreen
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $::env(QUAD_DEF)
save_image -resolution 1.0 $::env(QUAD_PNG)
