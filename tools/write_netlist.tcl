# Netlist of a stage's database

puts "write_netlist: $::env(ODB) to $::env(NETLIST_OUT)"
read_db $::env(ODB)
write_verilog $::env(NETLIST_OUT)
