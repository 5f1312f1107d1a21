# Verilog netlist of a layout database, for gate-level simulation and the
# equivalence check of the placed partition
read_db $::env(NETLIST_ODB)
write_verilog $::env(NETLIST_V)
