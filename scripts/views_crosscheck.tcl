# OpenSTA's reading of a few hand-off arcs, to hold the readback against
# CORNER=fast HANDOFF=build/handoff OUT=build/readback sta -no_init -exit scripts/views_crosscheck.tcl
set corner $::env(CORNER)
set handoff $::env(HANDOFF)
set out $::env(OUT)
set cell_lib [dict get {
  slow sg13g2_stdcell_slow_1p08V_125C
  fast sg13g2_stdcell_fast_1p32V_m40C
} $corner]
file mkdir $out

proc report_arcs {} {
  report_checks -to [get_ports {reg_rdata[17]}] -path_delay min -fields {cap slew} -digits 4
  report_checks -to [get_ports {reg_rdata[17]}] -path_delay max -fields {cap slew} -digits 4
  report_checks -to [get_ports hit_ready] -path_delay max -fields {cap slew} -digits 4
  report_checks -from [get_ports {reg_addr[4]}] -path_delay max -fields {cap slew} -digits 4
  report_checks -from [get_ports {reg_addr[4]}] -path_delay min -fields {cap slew} -digits 4
}

proc set_derates {early late} {
  set_timing_derate -early -cell_delay $early
  set_timing_derate -late -cell_delay $late
  set_timing_derate -early -net_delay $early
  set_timing_derate -late -net_delay $late
}

# the view in a wrapper, with the constraints' driver and load
set wrapper [open $out/chip_$corner.v w]
puts $wrapper "module chip (clk, reg_addr, reg_rdata, hit_ready);"
puts $wrapper "  input clk; input \[7:0\] reg_addr; output \[31:0\] reg_rdata; output hit_ready;"
puts $wrapper "  rrf_top u_block (.clk(clk), .reg_addr(reg_addr), .reg_rdata(reg_rdata), .hit_ready(hit_ready));"
puts $wrapper "endmodule"
close $wrapper

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cell_lib.lib
read_liberty $handoff/rrf_top_$corner.lib
read_verilog $out/chip_$corner.v
link_design chip
create_clock -name clk -period 8.62 [get_ports clk]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_input_delay -clock clk 0 [get_ports {reg_addr[4]}]
set_output_delay -clock clk 0 [all_outputs]
puts "== view, nominal"
report_arcs
puts "== view, derated"
set_derates 0.95 1.05
report_arcs

# the routed top on its own parasitics, as the views were written
read_liberty $handoff/rrf_quad_$corner.lib
read_verilog $handoff/rrf_top.v
link_design rrf_top
set rrf_mode func
set rrf_views 1
read_sdc constraints/rrf_top.sdc
read_spef $handoff/rrf_top.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
puts "== routed top, derated"
report_checks -to [get_ports {reg_rdata[17]}] -path_delay min -fields {cap slew} -digits 4
report_checks -to [get_ports {reg_rdata[17]}] -path_delay max -fields {cap slew} -digits 4
puts "== routed top, nominal"
set_derates 1.0 1.0
report_checks -to [get_ports {reg_rdata[17]}] -path_delay min -fields {cap slew} -digits 4
report_checks -to [get_ports {reg_rdata[17]}] -path_delay max -fields {cap slew} -digits 4
