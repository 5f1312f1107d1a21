# One level alone on extracted parasitics, for one mode and one corner
# LEVEL is top (the partitions as their Liberty views) or quad. MODE and
# CORNER as in flat_load.tcl, and typ as well. TOP_OUT and QUAD_OUT name the
# sign-off folders, and QUAD_VIEWS the folder of the partition's views that the
# top was built with. DEF and SPEF take the flow's own routed layout and its
# parasitics instead, read in OpenROAD as sign-off reads them.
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
  typ {
    set corner_name typ_1p20V_25C
    set libraries [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib ${sram_lib}_typ_1p20V_25C.lib]
  }
  fast {
    set corner_name fast_1p32V_m40C
    set libraries [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib ${sram_lib}_fast_1p32V_m55C.lib]
  }
  default {
    error "level_load: CORNER must be slow, typ or fast"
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
set layout [expr {[info exists ::env(DEF)] ? $::env(DEF) : ""}]
if {[info exists ::env(SPEF)]} {
  set spef $::env(SPEF)
}
set lefs {}
if {$layout ne ""} {
  set netlist $layout
  set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef]
  if {$level eq "top"} {
    lappend lefs $quad_views/rrf_quad.lef
  }
}
foreach file [concat $libraries $lefs [list $netlist $spef]] {
  if {![file readable $file]} {
    puts "level_load: cannot read $file"
    exit 2
  }
}

foreach library $libraries {
  read_liberty $library
}

# the port delays follow the register nearest the mean clock arrival
set ::clock_tree_built 1
if {$layout eq ""} {
  read_verilog $netlist
  link_design $design
  read_sdc $root/constraints/${design}_$mode.sdc
  read_spef $spef
} else {
  # The layout's own macros are left out of the mean only where their LEFs are
  # read. The parasitics are read before the SDC, so that the register is
  # picked on them, and again after it, because a load set later is not seen
  # until then.
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $layout
  read_spef $spef
  read_sdc $root/constraints/${design}_$mode.sdc
  read_spef $spef
}
set partitions {u_quad_sw u_quad_se u_quad_nw u_quad_ne}
