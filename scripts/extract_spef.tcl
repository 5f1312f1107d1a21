# Parasitics of a routed level, extracted as sign-off extracts them
# DEF names the routed layout, MACRO_LEFS the abstracts of its hardened blocks
# and SPEF the file to write, at nominal capacitance.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
foreach lef [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}] {
  read_lef $lef
}
read_def $::env(DEF)

# The kit's own rule set, the one sign-off extracts with. The flow's router
# extracts with its own model, which gave about 4% more wire capacitance and
# up to 0.14 ns less setup slack on the partition than sign-off.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(SPEF)
