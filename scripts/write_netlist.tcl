# Netlist for simulation

set db_file $::env(NETLIST_DB)
set out_file $::env(NETLIST_OUT)
if {![file exists $db_file]} {
  error "no database $db_file"
}

puts "Reading $db_file"
read_db $db_file

# Apply an edit, where one is given, before the netlist is written
if {[info exists ::env(NETLIST_EDIT)] && $::env(NETLIST_EDIT) ne ""} {
  puts "Applying $::env(NETLIST_EDIT)"
  source $::env(NETLIST_EDIT)
}

puts "Writing $out_file"
write_verilog $out_file
