# Gate netlist of a placed or routed database

read_db $::env(SCAN_DATABASE)
write_verilog $::env(SCAN_NETLIST)
puts "scan_netlist: wrote $::env(SCAN_NETLIST)"
