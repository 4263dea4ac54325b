#!/usr/bin/env tclsh
# Design file list

# design.json keeps its files array as this script writes it: run it after adding or removing RTL

# List the RTL with packages first, since every other file imports them
set root [file dirname [file dirname [file normalize [info script]]]]
set packages [lsort [glob -nocomplain -directory $root/rtl -tails *_pkg.sv]]
set modules {}
foreach name [lsort [glob -nocomplain -directory $root/rtl -tails *.sv]] {
    if {$name ni $packages} { lappend modules $name }
}
set entries [lmap name [concat $packages $modules] { format {    "rtl/%s"} $name }]

# Replace the files array of design.json, leaving every other key as written
set path $root/design.json
set channel [open $path]
set text [read $channel]
close $channel
set array "\"files\": \[\n[join $entries ",\n"]\n  \]"
if {![regsub {"files": \[[^\]]*\]} $text $array text]} {
    puts stderr "update_design_files: design.json has no files array"
    exit 1
}
set channel [open $path w]
puts -nonewline $channel $text
close $channel
puts "update_design_files: [llength $entries] RTL files in design.json"
