# Both levels flat, on extracted parasitics, for one mode and one corner
# MODE (func, bist or shift) and CORNER (slow or fast) come from the
# environment, with the final netlists and parasitics of each level's
# sign-off run unless TOP_OUT and QUAD_OUT name other folders.
set root [pwd]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set top_out [expr {[info exists ::env(TOP_OUT)] ? $::env(TOP_OUT) : "$root/build/signoff/rrf_top"}]
set quad_out [expr {[info exists ::env(QUAD_OUT)] ? $::env(QUAD_OUT) : "$root/build/signoff/rrf_quad"}]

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
    error "flat_load: CORNER must be slow or fast"
  }
}

set inputs [list $quad_out/layout/final.v $top_out/layout/final.v \
  $quad_out/parasitics/$corner_name.spef $top_out/parasitics/$corner_name.spef]
foreach file [concat $libraries $inputs] {
  if {![file readable $file]} {
    puts "flat_load: cannot read $file"
    exit 2
  }
}

foreach library $libraries {
  read_liberty $library
}
read_verilog $quad_out/layout/final.v
read_verilog $top_out/layout/final.v
link_design rrf_top

# The port delays count from the register nearest the mean clock arrival.
# It is picked before the parasitics are read, because a load that the SDC
# sets after them would be timed wrongly, and the delays still follow that
# register's arrival with parasitics.
set ::clock_tree_built 1
read_sdc $root/constraints/rrf_top_$mode.sdc

set partitions {u_quad_sw u_quad_se u_quad_nw u_quad_ne}
read_spef $top_out/parasitics/$corner_name.spef
foreach partition $partitions {
  read_spef -path $partition $quad_out/parasitics/$corner_name.spef
}
