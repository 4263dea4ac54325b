# Threshold flavour share and utilization check

set database $::env(CHECK_DATABASE)
set report_file $::env(CHECK_REPORT)

# The specification's limit on the share of SLVT cells, in percent
set slvt_limit 32.0

proc fail {message} {
  puts "check_cells: FAIL: $message"
  set out [open $::report_file a]
  puts $out "FAIL $message"
  close $out
  exit 1
}

if {![file isfile $database]} {
  fail "$database is missing"
}
puts "check_cells: reading $database"
read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Apply an edit, where a test gives one
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  puts "check_cells: applying $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}

# Count standard cells by flavour. Taps, fill and decap cells hold no
# logic and are left out of the count, as sign-off leaves them out of its
# placed cells, but taps take their area in the utilization.
set flavours {R RVT L LVT SL SLVT}
set cells {}
set areas {}
set tap_area 0.0
set macro_area 0.0
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set type [$master getType]
  if {$type eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
    incr physical
    continue
  }
  if {$type in {CORE_SPACER CORE_ANTENNACELL} || [$master isFiller] || [string match DECAP* $name]} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    fail "cell $name of [$inst getName] has no known threshold flavour"
  }
  dict incr cells $flavour
  if {![dict exists $areas $flavour]} {
    dict set areas $flavour 0.0
  }
  dict set areas $flavour [expr {[dict get $areas $flavour] + $area}]
}
set total [tcl::mathop::+ {*}[dict values $cells]]
if {$total == 0} {
  fail "no standard cells in $database"
}
set cell_area [tcl::mathop::+ {*}[dict values $areas]]

# Measure the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($units * $units)}]
if {$core_area <= 0} {
  fail "the core of $database has no area"
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set free_utilization [expr {100.0 * ($cell_area + $tap_area) / ($core_area - $macro_area)}]

# Write the table
set lines {}
lappend lines "# [file tail $database]: $total standard cells, $physical tap, fill and decap cells left out"
lappend lines [format "# %-8s %8s %8s %10s" flavour cells share area_um2]
foreach {flavour label} $flavours {
  set count [expr {[dict exists $cells $flavour] ? [dict get $cells $flavour] : 0}]
  set area [expr {[dict exists $areas $flavour] ? [dict get $areas $flavour] : 0.0}]
  lappend lines [format "  %-8s %8d %7.1f%% %10.1f" $label $count [expr {100.0 * $count / $total}] $area]
}
set slvt_share [expr {100.0 * ([dict exists $cells SL] ? [dict get $cells SL] : 0) / $total}]
lappend lines [format "core %.1f um2, macros %.1f um2, cells %.1f um2, taps %.1f um2" \
  $core_area $macro_area $cell_area $tap_area]
lappend lines [format "utilization %.1f%% (cells, taps and macros over the core), %.1f%% of the core outside the macros" \
  $utilization $free_utilization]
set verdict [expr {$slvt_share <= $slvt_limit ? "pass" : "FAIL"}]
lappend lines [format "slvt_share %.1f%% (the specification allows %.0f%%) %s" $slvt_share $slvt_limit $verdict]

set out [open $report_file a]
foreach line $lines {
  puts $line
  puts $out $line
}
close $out
if {$verdict ne "pass"} {
  puts [format "check_cells: FAIL: SLVT cells are %.1f%% of the standard cells" $slvt_share]
  exit 1
}
puts "check_cells: PASS"
