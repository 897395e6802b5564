# Netlist of a placed level

read_db $::env(PLACED_DB)
write_verilog $::env(PLACED_NETLIST)
puts "wrote $::env(PLACED_NETLIST) from $::env(PLACED_DB)"
