# Netlist from a database

read_db $::env(SIM_DATABASE)
write_verilog $::env(SIM_NETLIST)
