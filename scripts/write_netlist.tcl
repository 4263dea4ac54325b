# Netlist of a layout database

set database $::env(CHECK_DATABASE)
set netlist $::env(CHECK_NETLIST)
if {![file isfile $database]} {
  puts "write_netlist: FAIL: $database is missing"
  exit 1
}

# Write the cells and their connections
puts "write_netlist: reading $database"
read_db $database
file mkdir [file dirname $netlist]
write_verilog $netlist
puts "write_netlist: wrote $netlist"
