# Netlist of a placed or routed database, for simulation

read_db $::env(DATABASE)
write_verilog $::env(NETLIST)
