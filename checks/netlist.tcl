# Netlist of a layout stage

set layout $::env(LAYOUT_DB)
set netlist $::env(NETLIST)

read_db $layout
puts "netlist: read $layout, [llength [[ord::get_db_block] getInsts]] instances"

write_verilog $netlist
puts "netlist: wrote $netlist"
