# Verilog netlist of a layout database, for gate-level simulation
read_db $::env(NETLIST_ODB)
write_verilog $::env(NETLIST_V)
