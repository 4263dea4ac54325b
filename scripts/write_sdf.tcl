# Delays for timed netlist simulation

set db_file $::env(NETLIST_DB)
set sdf_file $::env(NETLIST_SDF)
set sdf_corner $::env(NETLIST_CORNER)
if {![file exists $db_file]} {
  error "no database $db_file"
}

# Read the cells of the corner and the macro views
source [file join [file dirname [info script]] .. flow settings common.tcl]
if {![info exists ${sdf_corner}_libs]} {
  error "the flow settings name no libraries for the $sdf_corner corner"
}
foreach lib [concat [set ${sdf_corner}_libs] $macro_libs] {
  read_liberty $lib
}

puts "Reading $db_file"
read_db $db_file

# Take the wires from the extracted parasitics where they are given, and
# otherwise estimate them from the placement
if {[info exists ::env(NETLIST_SPEF)] && $::env(NETLIST_SPEF) ne ""} {
  puts "Reading $::env(NETLIST_SPEF)"
  read_spef $::env(NETLIST_SPEF)
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

puts "Writing $sdf_file at the $sdf_corner corner"
write_sdf -no_version -compute_unused_arcs $sdf_file
