# Netlists of a routed level for LVS, with supply pins
# DEF names the routed layout, MACRO_LEFS the abstracts of its hardened
# blocks, DROP the masters that hold no device, MASTERS the CDL files that give
# each master's pin order, and VERILOG and CDL the files to write.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
foreach lef [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}] {
  read_lef $lef
}
read_def $::env(DEF)

# cells without devices
set dropped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $::env(DROP)} {
    odb::dbInst_destroy $inst
    incr dropped
  }
}
puts "lvs_netlist: $dropped instances without devices left out"

# Decap cells are spacers in the LEF, as fill cells are, so write_cdl must
# take every spacer, or it would drop them with the fill.
write_verilog -include_pwr_gnd $::env(VERILOG)
write_cdl -include_fillers -masters $::env(MASTERS) $::env(CDL)
