# One level alone on extracted parasitics, for one mode and one corner
# LEVEL is top (the partitions as their Liberty views) or quad. MODE and
# CORNER as in flat_load.tcl. TOP_OUT and QUAD_OUT name the sign-off folders,
# and QUAD_VIEWS the folder of the partition's views that the top was built with.
set root [pwd]
set level $::env(LEVEL)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set top_out [expr {[info exists ::env(TOP_OUT)] ? $::env(TOP_OUT) : "$root/build/signoff/rrf_top"}]
set quad_out [expr {[info exists ::env(QUAD_OUT)] ? $::env(QUAD_OUT) : "$root/build/signoff/rrf_quad"}]
set quad_views [expr {[info exists ::env(QUAD_VIEWS)] ? $::env(QUAD_VIEWS) : "$root/build/top/quad_views"}]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
switch $corner {
  slow {
    set corner_name slow_1p08V_125C
    set libraries [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib ${sram_lib}_slow_1p08V_125C.lib]
  }
  fast {
    set corner_name fast_1p32V_m40C
    set libraries [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib ${sram_lib}_fast_1p32V_m55C.lib]
  }
  default {
    error "level_load: CORNER must be slow or fast"
  }
}

switch $level {
  top {
    lappend libraries $quad_views/rrf_quad_$corner.lib
    set netlist $top_out/layout/final.v
    set spef $top_out/parasitics/$corner_name.spef
    set design rrf_top
  }
  quad {
    set netlist $quad_out/layout/final.v
    set spef $quad_out/parasitics/$corner_name.spef
    set design rrf_quad
  }
  default {
    error "level_load: LEVEL must be top or quad"
  }
}
foreach file [concat $libraries [list $netlist $spef]] {
  if {![file readable $file]} {
    puts "level_load: cannot read $file"
    exit 2
  }
}

foreach library $libraries {
  read_liberty $library
}
read_verilog $netlist
link_design $design

# the port delays follow the register nearest the mean clock arrival
set ::clock_tree_built 1
read_sdc $root/constraints/${design}_$mode.sdc
set partitions {u_quad_sw u_quad_se u_quad_nw u_quad_ne}
read_spef $spef
