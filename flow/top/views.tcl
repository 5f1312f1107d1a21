# Hand-off views of the routed top for one corner
# TOP_SPEF is the delivered SPEF of the corner and QUAD_LIB the partition's
# hand-off view of it. Each corner runs in a session of its own, so that
# every timing view holds its own corner's delays only.
set corner $::env(TOP_CORNER)
set results $::env(TOP_RESULTS)
set out $::env(TOP_OUT)
set cell_lib [dict get {
  slow sg13g2_stdcell_slow_1p08V_125C
  typ sg13g2_stdcell_typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C
} $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cell_lib.lib
read_liberty $::env(QUAD_LIB)

read_db $results/6_final.odb
set ::clock_tree_built 1
set rrf_mode func
set rrf_views 1
read_sdc constraints/rrf_top.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_spef $::env(TOP_SPEF)
set_propagated_clock [all_clocks]

# The chip's tree reaches the clock pin; the model counts from there.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name rrf_top_$corner -cell_name rrf_top $out/rrf_top_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/rrf_top.lef
}
