# Picture of the top's DEF, in OpenROAD with QT_QPA_PLATFORM=offscreen
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(QUAD_LEF)
read_def $::env(TOP_DEF)
save_image -resolution 2.0 $::env(TOP_PNG)
