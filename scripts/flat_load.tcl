# Both levels flat, on extracted parasitics, for one mode and one corner
# MODE (func, bist or shift) and CORNER (slow or fast) come from the
# environment. The final netlists and parasitics are those of each level's
# sign-off run, unless TOP_OUT and QUAD_OUT name other such folders, or
# TOP_NETLIST, QUAD_NETLIST, TOP_SPEF and QUAD_SPEF name the files.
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

set files [dict create \
  TOP_NETLIST $top_out/layout/final.v QUAD_NETLIST $quad_out/layout/final.v \
  TOP_SPEF $top_out/parasitics/$corner_name.spef QUAD_SPEF $quad_out/parasitics/$corner_name.spef]
foreach name [dict keys $files] {
  if {[info exists ::env($name)]} {
    dict set files $name $::env($name)
  }
}
dict with files {}
foreach file [concat $libraries [dict values $files]] {
  if {![file readable $file]} {
    puts "flat_load: cannot read $file"
    exit 2
  }
}

foreach library $libraries {
  read_liberty $library
}
read_verilog $QUAD_NETLIST
read_verilog $TOP_NETLIST
link_design rrf_top

# The port delays count from the register nearest the mean clock arrival.
# It is picked before the parasitics are read, because a load that the SDC
# sets after them would be timed wrongly, and the delays still follow that
# register's arrival with parasitics.
set ::clock_tree_built 1
read_sdc $root/constraints/rrf_top_$mode.sdc

set partitions {u_quad_sw u_quad_se u_quad_nw u_quad_ne}
read_spef $TOP_SPEF
foreach partition $partitions {
  read_spef -path $partition $QUAD_SPEF
}
