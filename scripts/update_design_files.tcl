#!/usr/bin/env tclsh
# Design file list

# design.json keeps its RTL list, its bench files and its bench runs as this
# script writes them: run it after adding or removing RTL, or after a change
# to tb/bench.f or tb/runs.txt

set root [file dirname [file dirname [file normalize [info script]]]]

proc json_list {items indent} {
    set pad [string repeat " " $indent]
    set rows [lmap item $items { format {%s  "%s"} $pad $item }]
    return "\[\n[join $rows ",\n"]\n$pad\]"
}

proc lines_of {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return [lmap line [split $text \n] { set line [string trim $line]; if {$line eq "" || [string match #* $line]} continue; set line }]
}

proc replace {pattern value what {kept ""}} {
    global text
    if {![regsub $pattern $text $kept[string map {\\ \\\\ & \\&} $value] text]} {
        puts stderr "update_design_files: design.json has no $what"
        exit 1
    }
}

set channel [open $root/design.json]
set text [read $channel]
close $channel

# List the committed RTL with packages first, since every other file imports them
set names [lsort [lmap path [exec git -C $root ls-files -- rtl/*.sv] { file tail $path }]]
set packages [lsearch -all -inline $names *_pkg.sv]
set modules [lsearch -all -inline -not $names *_pkg.sv]
set rtl [lmap name [concat $packages $modules] { format rtl/%s $name }]
replace {"files": \[[^\]]*\]} "\"files\": [json_list $rtl 2]" "files array"
puts "update_design_files: [llength $rtl] RTL files"

# Take the bench's own files from its simulator list, in its order
if {[file exists $root/tb/bench.f]} {
    set bench [lsearch -all -inline [lines_of $root/tb/bench.f] tb/*]
    replace {("bench": \{\s*"top": "[^"]*",\s*)"files": \[[^\]]*\]} "\"files\": [json_list $bench 4]" "bench files" {\1}
    puts "update_design_files: [llength $bench] bench files from tb/bench.f"
}

# Take the runs from the bench's list
if {[file exists $root/tb/runs.txt]} {
    set runs [lines_of $root/tb/runs.txt]
    replace {"plusargs": \[[^\]]*\]} "\"plusargs\": [json_list $runs 4]" "plusargs"
    puts "update_design_files: [llength $runs] runs from tb/runs.txt"
}

set channel [open $root/design.json w]
puts -nonewline $channel $text
close $channel
