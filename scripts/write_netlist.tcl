# Netlist of a database, for simulation

read_db $::env(IN_DB)
write_verilog $::env(OUT_NETLIST)
puts "write_netlist: wrote $::env(OUT_NETLIST)"
