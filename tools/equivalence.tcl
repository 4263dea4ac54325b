# Equivalence of a netlist with the RTL

# usage: tclsh tools/equivalence.tcl -netlist FILE -out DIR [-scan] [-stages DIR] [-rtl_dir DIR]
# The stages default to those of the synthesis in $FLOW_DIR (build/flow).
# Exits 0 only when eqcheck proves the netlist equal to the RTL of design.json.
package require json

proc fail {message} {
  puts "equivalence: FAIL: $message"
  exit 1
}

# Read the options
set options [dict create -stages "" -rtl_dir "" -scan 0]
for {set i 0} {$i < [llength $argv]} {incr i} {
  set option [lindex $argv $i]
  switch -- $option {
    -scan {
      dict set options -scan 1
    }
    -netlist - -out - -stages - -rtl_dir {
      incr i
      if {$i >= [llength $argv]} {
        fail "$option needs a value"
      }
      dict set options $option [lindex $argv $i]
    }
    default {
      fail "unknown option $option"
    }
  }
}
foreach option {-netlist -out} {
  if {![dict exists $options $option]} {
    fail "$option is missing"
  }
}
set netlist [dict get $options -netlist]
set scan [dict get $options -scan]

# Scan ports as the layout adds them. The outputs are taken off both
# designs, because the RTL ties them low and the netlist drives them from
# the chains. The scan enable and the test mode are held in functional mode.
set scan_outputs {scan_out}
set scan_constants {scan_en 0 test_mode 0}

# Give up on a proof after this many seconds; an open proof fails
set budget [expr {[info exists ::env(EQUIVALENCE_BUDGET)] ? $::env(EQUIVALENCE_BUDGET) : 1200}]
set threads [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]

# Find the tools
foreach tool {gatesyn eqcheck timeout} {
  if {[auto_execok $tool] eq ""} {
    fail "$tool is not on the PATH"
  }
}

# Read the design description and the libraries of synthesis
set description [json::json2dict [read [open design.json]]]
set top [dict get $description top]
set rtl_files {}
foreach file [dict get $description files] {
  if {[dict get $options -rtl_dir] ne ""} {
    set file [file join [dict get $options -rtl_dir] [file tail $file]]
  }
  lappend rtl_files [file normalize $file]
}
set clocks [lmap clock [dict get $description clocks] {dict get $clock port}]
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
if {![info exists ::env(FLOW_DIR)]} {
  set ::env(FLOW_DIR) build/flow
}
source flow/settings/common.tcl
set libraries [concat $slow_libs $macro_libs]
set stages [dict get $options -stages]
if {$stages eq ""} {
  set stages $flow_dir/synth/stages
}

# Check the inputs
foreach file [concat [list $netlist] $rtl_files $libraries] {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}
if {![file isfile $stages/hints.lec]} {
  fail "$stages holds no synthesis stages (hints.lec): synthesize with the stages written"
}
set netlist_time [file mtime $netlist]
foreach file $rtl_files {
  if {[file mtime $file] > $netlist_time} {
    puts "equivalence: note: $file is newer than $netlist, so the netlist may be stale"
  }
}

# Work in the real folder, with the inputs one folder below it, because
# eqcheck refuses paths through a link and inputs in its own folder
set work [file normalize [dict get $options -out]]
file delete -force $work
file mkdir $work/in
set work [exec realpath $work]
set stages [exec realpath $stages]
puts "equivalence: netlist $netlist, top $top, [llength $rtl_files] RTL files, work folder $work"

# Write the reference from the RTL
set reference_command [list gatesyn ref --top $top -o $work/in/reference.v --findings $work/findings.txt]
foreach lib $libraries {
  lappend reference_command --lib $lib
}
foreach folder [dict get $description inc] {
  lappend reference_command -I $folder
}
if {$scan} {
  foreach port $scan_outputs {
    lappend reference_command --remove-port $port
  }
}
lappend reference_command {*}$rtl_files
puts "equivalence: writing the reference"
if {[catch {exec {*}$reference_command >& $work/reference.log} message]} {
  fail "the reference was not written, see $work/reference.log"
}
if {![file isfile $work/in/reference.v]} {
  fail "the reference was not written, see $work/reference.log"
}

# Let an unknown value of the RTL take any value where the reference holds one
set kinds {}
set findings [open $work/findings.txt]
while {[gets $findings line] >= 0} {
  dict incr kinds [lindex $line 0]
}
close $findings
dict for {kind count} $kinds {
  puts "equivalence: reference finding $kind: $count"
}
if {[dict exists $kinds stop]} {
  fail "the reference was refused, see $work/findings.txt"
}
if {[dict exists $kinds z] || [dict exists $kinds latch]} {
  fail "the reference holds three-state drivers or latches, which this check does not set up"
}
set golden_x free
foreach kind {x undriven full_case parallel_case} {
  if {[dict exists $kinds $kind]} {
    set golden_x dont_care
  }
}

# Copy the netlist, with the scan outputs made inner wires of the top
puts "equivalence: copying the netlist"
set in [open $netlist]
set text [read $in]
close $in
if {$scan} {
  if {![regexp -indices "module\\s+\\\\?$top\\s*\\((\[^)\]*)\\)" $text header list]} {
    fail "module $top not found in $netlist"
  }
  set ports [lmap port [split [string range $text {*}$list] ,] {string trim $port}]
  set tail [string range $text [expr {[lindex $list 1] + 1}] end]
  foreach port $scan_outputs {
    set index [lsearch -exact $ports $port]
    set count [regsub "\\moutput\\s+(\\\[\[^\]\]*\\\]\\s*)?$port\\s*;" $tail "wire \\1$port;" tail]
    if {$index < 0 || $count != 1} {
      fail "scan output $port not found in the ports and declarations of $top"
    }
    set ports [lreplace $ports $index $index]
  }
  set text "[string range $text 0 [lindex $list 0]-1][join $ports ",\n    "]$tail"
}
set out [open $work/in/netlist.v w]
puts -nonewline $out $text
close $out

# Write the job
set quoted [lmap lib $libraries {format '%s' $lib}]
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $job "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join $quoted {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "control_rule: off"
puts $job "clock: \[[join $clocks {, }]\]"
if {$scan} {
  set held [lmap {port value} $scan_constants {format "%s: %s" $port $value}]
  puts $job "constants: \{[join $held {, }]\}"
}
puts $job "hints: \['$stages'\]"
puts $job "threads: $threads"
puts $job "budget_wall_s: $budget"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job

# Run the proof, with an outer time-out in case the budget is not kept
puts "equivalence: proving, at most $budget s on $threads threads"
set start [clock seconds]
cd $work
set log [open run.log w]
set pipe [open [list | timeout [expr {$budget + 300}] eqcheck --config job.yaml 2>@1] r]
while {[gets $pipe line] >= 0} {
  puts $log $line
  if {[regexp {Verdict:|search is at work|Found difference|diagnosis:} $line]} {
    puts "equivalence: [string range $line 0 400]"
  }
}
set status 0
if {[catch {close $pipe} message options]} {
  set code [dict get $options -errorcode]
  if {[lindex $code 0] eq "CHILDSTATUS"} {
    set status [lindex $code 2]
  } else {
    set status -1
  }
}
close $log
set seconds [expr {[clock seconds] - $start}]

# Judge the exit code alone: only 0 is a proof
switch -- $status {
  0 {
    puts "equivalence: PASS in $seconds s: $netlist equals the RTL ([file join $work report.json])"
    exit 0
  }
  1 {
    fail "not equivalent after $seconds s, see $work/run.log"
  }
  2 {
    fail "no answer after $seconds s (an open proof can hide a real fault), see $work/run.log"
  }
  124 {
    fail "eqcheck did not end within [expr {$budget + 300}] s"
  }
  default {
    fail "eqcheck ended with exit code $status after $seconds s, see $work/run.log"
  }
}
