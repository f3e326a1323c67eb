# Netlist of a saved stage

read_db $::env(STAGE_ODB)
write_verilog $::env(STAGE_NETLIST)
puts "netlist: wrote $::env(STAGE_NETLIST)"
