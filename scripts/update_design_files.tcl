#!/usr/bin/env tclsh
# Design file list

# design.json keeps its files array as this script writes it: run it after adding or removing RTL

# List the committed RTL, since a clean checkout has nothing else
set root [file dirname [file dirname [file normalize [info script]]]]
set names [lsort [lmap path [exec git -C $root ls-files -- rtl/*.sv] { file tail $path }]]

# Put packages first, since every other file imports them
set packages [lsearch -all -inline $names *_pkg.sv]
set modules [lsearch -all -inline -not $names *_pkg.sv]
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
