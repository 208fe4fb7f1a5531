# Routed netlist for the scan simulation

read_db $::env(SCAN_LAYOUT)
write_verilog $::env(SCAN_NETLIST)
puts "scan: wrote $::env(SCAN_NETLIST)"
