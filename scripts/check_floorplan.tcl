# Floorplan and scan check

set root [file dirname [file dirname [file normalize [info script]]]]
set failures 0
set items 0

# Report one item
proc verdict {name passed detail} {
    global failures items
    incr items
    if {$passed} {
        puts "check_floorplan: pass  $name: $detail"
    } else {
        incr failures
        puts "check_floorplan: FAIL  $name: $detail"
    }
}

proc finish {} {
    global failures items
    puts "check_floorplan: $items items, $failures failed"
    exit [expr {$failures ? 1 : 0}]
}

# Targets of the plan
set target_utilization 0.62
set target_aspect 1.5
# Outline frozen with the RTL of commit e2832e0, in um: die, and the core's
# lower-left corner and size (2,500 sites by 750 rows)
set frozen_die {139.32 208.98}
set frozen_core {2.16 3.24 135.00 202.50}
set target_core_sites 2500
set target_core_rows 750
set target_chains 32
set top_signal_layer 7
set edge_layers {M4 M6}
set north_layers {M5 M7}
set macro_counts {fakeram_256x64 2 fakeram7_128x64 8 fakeregfile_128x64 8}
set min_row_width 14.0

# Scan flops, the clock tree and repair add up to about fourteen points after
# the floorplan, so a placed layout may lie above the starting figure
set utilization_window {0.60 0.76}

# Read the flow's settings, or those in the folder FLOORPLAN_SETTINGS names
if {![info exists ::env(FLOW_DIR)]} {
    set ::env(FLOW_DIR) $root/build/flow
}
set settings_dir $root/flow/settings
if {[info exists ::env(FLOORPLAN_SETTINGS)]} {
    set settings_dir [file normalize $::env(FLOORPLAN_SETTINGS)]
}
foreach name {common floorplan scan_stitch} {
    set path $settings_dir/$name.tcl
    puts "check_floorplan: reading $path"
    if {[catch {source $path} message]} {
        verdict settings/$name 0 "can't be read: $message"
        finish
    }
}

# Hold the settings to the targets
proc setting {name} {
    if {![info exists ::$name]} {
        verdict settings/$name 0 "not set in the flow's settings"
        return ""
    }
    return [set ::$name]
}

foreach {name target} [list frozen_core_sites $target_core_sites frozen_core_rows $target_core_rows] {
    set value [setting $name]
    if {$value ne ""} {
        verdict settings/$name [expr {$value == $target}] "$value (frozen $target)"
    }
}

set value [setting core_utilization]
if {$value ne ""} {
    verdict settings/core_utilization [expr {abs($value - $target_utilization) < 1e-6}] "$value (target $target_utilization)"
}
set value [setting aspect_ratio]
if {$value ne ""} {
    verdict settings/aspect_ratio [expr {abs($value - $target_aspect) < 1e-6}] "$value (target $target_aspect)"
}
set stack_gap [setting macro_stack_gap]
set macro_halo [setting macro_halo]
if {$macro_halo ne ""} {
    verdict settings/macro_halo [expr {$macro_halo > 0}] "$macro_halo um around each macro"
}
set value [setting horizontal_pin_layers]
if {$value ne ""} {
    verdict settings/horizontal_pin_layers [expr {[lsort $value] eq [lsort $edge_layers]}] "$value (target $edge_layers)"
}
set value [setting vertical_pin_layers]
if {$value ne ""} {
    verdict settings/vertical_pin_layers [expr {[lsort $value] eq [lsort $north_layers]}] "$value (target $north_layers)"
}
set value [setting signal_layers]
if {$value ne ""} {
    set ok [regexp {^M(\d+)-M(\d+)$} $value -> lowest highest]
    verdict settings/signal_layers [expr {$ok && $lowest >= 1 && $highest <= $top_signal_layer}] "$value (signals on M1 to M$top_signal_layer)"
}
set pin_table [setting pin_table]
if {$pin_table ne "" && [file pathtype $pin_table] eq "relative"} {
    set pin_table [file join $root $pin_table]
}
set value [setting scan_chains]
if {$value ne ""} {
    verdict settings/scan_chains [expr {$value == $target_chains}] "$value (target $target_chains)"
}

# Read the layout that FLOORPLAN_DEF names, a DEF or an OpenROAD database.
# Give it one after detailed placement: before legalization, cells still
# overlap the macros.
if {![info exists ::env(FLOORPLAN_DEF)]} {
    verdict layout 0 "FLOORPLAN_DEF names no layout"
    finish
}
set layout [file normalize $::env(FLOORPLAN_DEF)]
if {![file exists $layout]} {
    verdict layout 0 "$layout does not exist"
    finish
}
puts "check_floorplan: reading $layout"
if {[catch {
    if {[file extension $layout] eq ".odb"} {
        read_db $layout
    } else {
        read_lef $tech_lef
        foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
        read_def $layout
    }
} message]} {
    verdict layout 0 "can't be read: $message"
    finish
}
set block [ord::get_db_block]

# Apply an edit of a bad case to the layout, where FLOORPLAN_EDIT names one
if {[info exists ::env(FLOORPLAN_EDIT)]} {
    puts "check_floorplan: applying $::env(FLOORPLAN_EDIT)"
    if {[catch {source $::env(FLOORPLAN_EDIT)} message]} {
        verdict layout/edit 0 "can't be applied: $message"
        finish
    }
}
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} { format %.2f [expr {$value / $::micron}] }
proc plain {name} { string map {\\ {}} $name }

# Sort the instances
set macros {}
set cell_area 0.0
set physical_only {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] ni $physical_only} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set macro_area 0.0
foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
}

# Outline frozen with the RTL
set die_size [list [um [expr {[$die xMax] - [$die xMin]}]] [um [expr {[$die yMax] - [$die yMin]}]]]
set die_match [expr {[$die xMin] == 0 && [$die yMin] == 0}]
foreach have $die_size want $frozen_die {
    if {abs($have - $want) > 0.001} { set die_match 0 }
}
verdict outline/die $die_match "die at [um [$die xMin]] [um [$die yMin]], [lindex $die_size 0] x [lindex $die_size 1] um (frozen 0 0, [lindex $frozen_die 0] x [lindex $frozen_die 1] um)"
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [expr {[$core xMax] - [$core xMin]}]] [um [expr {[$core yMax] - [$core yMin]}]]]
set core_match 1
foreach have $core_box want $frozen_core {
    if {abs($have - $want) > 0.001} { set core_match 0 }
}
verdict outline/core $core_match "core at [lindex $core_box 0] [lindex $core_box 1], [lindex $core_box 2] x [lindex $core_box 3] um (frozen [lindex $frozen_core 0] [lindex $frozen_core 1], [lindex $frozen_core 2] x [lindex $frozen_core 3] um)"

# Outline and utilization
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set aspect [expr {double($core_height) / $core_width}]
verdict outline/aspect [expr {abs($aspect - $target_aspect) <= 0.01 * $target_aspect}] \
    "core [um $core_width] x [um $core_height] um, height over width [format %.3f $aspect] (target $target_aspect)"
set utilization [expr {($cell_area + $macro_area) / (double($core_width) * $core_height)}]
lassign $utilization_window lowest highest
verdict outline/utilization [expr {$utilization >= $lowest && $utilization <= $highest}] \
    "cells and macros fill [format %.1f [expr {100 * $utilization}]]% of the core (target [format %.0f [expr {100 * $target_utilization}]]%, accepted [format %.0f [expr {100 * $lowest}]] to [format %.0f [expr {100 * $highest}]]%)"

# Macro counts
set groups {}
foreach inst $macros {
    dict lappend groups [[$inst getMaster] getName] $inst
}
foreach {master count} $macro_counts {
    set found [expr {[dict exists $groups $master] ? [llength [dict get $groups $master]] : 0}]
    verdict macros/count/$master [expr {$found == $count}] "$found placed (plan $count)"
}
set unknown [lmap master [dict keys $groups] { if {[dict exists $macro_counts $master]} continue; set master }]
verdict macros/count/other [expr {![llength $unknown]}] [expr {[llength $unknown] ? "masters outside the plan: $unknown" : "none"}]

# Legal macros: placed, inside the core, on the grid, unrotated, apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set illegal {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [plain [$inst getName]]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
        lappend illegal "$name is not placed"
        continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend illegal "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend illegal "$name is turned [$inst getOrient], which leaves its M4 pins on a horizontal edge"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set one [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set two [[lindex $macros $j] getBBox]
        if {[$one xMin] < [$two xMax] && [$two xMin] < [$one xMax] && [$one yMin] < [$two yMax] && [$two yMin] < [$one yMax]} {
            lappend illegal "[plain [[lindex $macros $i] getName]] overlaps [plain [[lindex $macros $j] getName]]"
        }
    }
}
verdict macros/legal [expr {![llength $illegal]}] [expr {[llength $illegal] ? [join [lrange $illegal 0 4] "; "] : "[llength $macros] macros placed, inside the core, on the grid and apart"}]

# Keep-outs: no cell over a macro or inside its halo
if {$macro_halo ne ""} {
    set halo [expr {round($macro_halo * $micron)}]
    set over {}
    set near {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
        set cell [$inst getBBox]
        foreach macro $macros {
            set box [$macro getBBox]
            if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo
                    && [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
                set label "[plain [$inst getName]] by [plain [$macro getName]]"
                if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
                    lappend over $label
                } else {
                    lappend near $label
                }
                break
            }
        }
    }
    set intruders [concat $over $near]
    verdict macros/halo [expr {![llength $intruders]}] [expr {[llength $intruders] ? "[llength $over] cells over a macro and [llength $near] within its halo, such as [join [lrange $intruders 0 2] {; }]" : "no cell within $macro_halo um of a macro"}]
}

# Keep-outs: rows beside a macro are either absent or wide enough for taps
set narrow {}
foreach inst $macros {
    set box [$inst getBBox]
    set west [$core xMin]
    set east [$core xMax]
    foreach other $macros {
        if {$other eq $inst} continue
        set near [$other getBBox]
        if {[$near yMin] >= [$box yMax] || [$near yMax] <= [$box yMin]} continue
        if {[$near xMax] <= [$box xMin]} { set west [expr {max($west, [$near xMax])}] }
        if {[$near xMin] >= [$box xMax]} { set east [expr {min($east, [$near xMin])}] }
    }
    foreach {side gap} [list west [expr {[$box xMin] - $west}] east [expr {$east - [$box xMax]}]] {
        if {$gap > 0 && $gap < $min_row_width * $micron} {
            lappend narrow "[um $gap] um $side of [plain [$inst getName]]"
        }
    }
}
verdict macros/row_gaps [expr {![llength $narrow]}] [expr {[llength $narrow] ? [join [lrange $narrow 0 3] "; "] : "every gap beside a macro is zero or at least $min_row_width um"}]

# Report which edge a macro's signal pins face
proc pin_side {inst} {
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set west 0
    set east 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        if {([$pin xMin] + [$pin xMax]) / 2.0 < $middle} { incr west } else { incr east }
    }
    if {$west && !$east} { return west }
    if {$east && !$west} { return east }
    return mixed
}

# Macro stacks: two columns of four, back to back, pins facing away from each other
set core_middle_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set core_middle_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set copyback_top ""
foreach {master label side} {fakeram7_128x64 copy-back west fakeregfile_128x64 read-data east} {
    if {![dict exists $groups $master]} {
        verdict macros/stacks/$label 0 "no $master is placed"
        continue
    }
    set columns {}
    foreach inst [dict get $groups $master] {
        dict lappend columns [[$inst getBBox] xMin] $inst
    }
    set faults {}
    set lefts [lsort -integer [dict keys $columns]]
    if {[llength $lefts] != 2} {
        lappend faults "[llength $lefts] columns"
    } else {
        lassign $lefts left right
        set width [[[lindex [dict get $columns $left] 0] getMaster] getWidth]
        if {$right - $left != $width} {
            lappend faults "the columns are [um [expr {$right - $left - $width}]] um apart, not back to back"
        }
        foreach x $lefts facing {west east} {
            set stack [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} [dict get $columns $x]]
            if {[llength $stack] != 4} {
                lappend faults "a column of [llength $stack]"
            }
            for {set k 1} {$k < [llength $stack]} {incr k} {
                set gap [expr {[[[lindex $stack $k] getBBox] yMin] - [[[lindex $stack [expr {$k - 1}]] getBBox] yMax]}]
                set want [expr {$::stack_gap eq "" ? 0 : round($::stack_gap * $::micron)}]
                if {$gap != $want} {
                    lappend faults "a gap of [um $gap] um in the $facing column above [plain [[lindex $stack [expr {$k - 1}]] getName]], not [um $want]"
                }
            }
            foreach inst $stack {
                set found [pin_side $inst]
                if {$found ne $facing} {
                    lappend faults "[plain [$inst getName]] faces $found in the $facing column"
                }
            }
        }
    }
    set xs {}
    set ys {}
    foreach inst [dict get $groups $master] {
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    set block_middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    if {($side eq "west") != ($block_middle < $core_middle_x) || [tcl::mathfunc::min {*}$ys] > $core_middle_y} {
        lappend faults "the block is not in the south-$side"
    }
    if {$master eq "fakeram7_128x64"} {
        set copyback_top [tcl::mathfunc::max {*}$ys]
    }
    verdict macros/stacks/$label [expr {![llength $faults]}] [expr {[llength $faults] ? [join [lrange $faults 0 3] "; "] : "two back-to-back columns of four in the south-$side, pins facing outward"}]
}
if {[dict exists $groups fakeram_256x64]} {
    set south {}
    foreach inst [dict get $groups fakeram_256x64] {
        if {$copyback_top ne "" && [[$inst getBBox] yMin] < $copyback_top} {
            lappend south [plain [$inst getName]]
        }
    }
    verdict macros/tracker [expr {![llength $south]}] [expr {[llength $south] ? "south of the copy-back block: $south" : "north of the copy-back block"}]
}

# Supply pins: on their net, and reached by a grid wire or via
set loose {}
foreach inst $macros {
    set orient [$inst getOrient]
    lassign [[$inst getTransform] getOffset] offset_x offset_y
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set kind [$mterm getSigType]
        if {$kind ni {POWER GROUND}} continue
        set label "[plain [$inst getName]]/[$mterm getName]"
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend loose "$label is on no $kind net"
            continue
        }
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                set x0 [$geometry xMin]; set y0 [$geometry yMin]; set x1 [$geometry xMax]; set y1 [$geometry yMax]
                switch $orient {
                    R0 { set shape [list [expr {$offset_x + $x0}] [expr {$offset_y + $y0}] [expr {$offset_x + $x1}] [expr {$offset_y + $y1}]] }
                    MY { set shape [list [expr {$offset_x - $x1}] [expr {$offset_y + $y0}] [expr {$offset_x - $x0}] [expr {$offset_y + $y1}]] }
                    MX { set shape [list [expr {$offset_x + $x0}] [expr {$offset_y - $y1}] [expr {$offset_x + $x1}] [expr {$offset_y - $y0}]] }
                    R180 { set shape [list [expr {$offset_x - $x1}] [expr {$offset_y - $y1}] [expr {$offset_x - $x0}] [expr {$offset_y - $y0}]] }
                    default { continue }
                }
                lappend shapes [list [[$geometry getTechLayer] getName] {*}$shape]
            }
        }
        set reached 0
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} {
                    set via [$wire getTechVia]
                    if {$via eq "NULL"} { set via [$wire getBlockVia] }
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set layers [list [[$wire getTechLayer] getName]]
                }
                foreach shape $shapes {
                    lassign $shape layer x0 y0 x1 y1
                    if {$layer in $layers && [$wire xMin] < $x1 && [$wire xMax] > $x0 && [$wire yMin] < $y1 && [$wire yMax] > $y0} {
                        set reached 1
                        break
                    }
                }
                if {$reached} break
            }
            if {$reached} break
        }
        if {!$reached} {
            lappend loose "$label meets no wire or via of [$net getName]"
        }
    }
}
verdict macros/supply [expr {![llength $loose]}] [expr {[llength $loose] ? "[llength $loose] supply pins, such as [join [lrange $loose 0 2] {; }]" : "every supply pin of [llength $macros] macros is on its net and meets the grid"}]

# Pins: sides and layers
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
proc pin_place {bterm} {
    lassign $::die_box x0 y0 x1 y1
    set places {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set side inside
            if {[$box xMin] <= $x0} { set side west } elseif {[$box xMax] >= $x1} { set side east } elseif {[$box yMax] >= $y1} { set side north } elseif {[$box yMin] <= $y0} { set side south }
            lappend places [list $side [[$box getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $places
}
set misplaced {}
set at {}
set north_of_copyback {fab_req_* fab_snp_* fab_srsp_* fab_rdat_*}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[string match fab_* $name]} {
        set want west
        set layers $edge_layers
    } elseif {[string match lnk_* $name]} {
        set want east
        set layers $edge_layers
    } else {
        set want north
        set layers $north_layers
    }
    set places [pin_place $bterm]
    if {![llength $places]} {
        lappend misplaced "$name has no pin shape"
        continue
    }
    foreach place $places {
        lassign $place side layer x y
        if {$side ne $want || $layer ni $layers} {
            lappend misplaced "$name on the $side edge on $layer (plan: $want on [join $layers { or }])"
            break
        }
    }
    dict set at $name [lindex $places 0]
    if {$copyback_top ne ""} {
        foreach pattern $north_of_copyback {
            if {[string match $pattern $name] && [lindex $places 0 3] < $copyback_top} {
                lappend misplaced "$name lies beside the copy-back block, not north of it"
            }
        }
    }
}
verdict pins/sides [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? "[llength $misplaced] pins, such as [join [lrange $misplaced 0 3] {; }]" : "[llength [$block getBTerms]] ports on their edges and layers"}]
if {[dict exists $at agent_clk] && [dict exists $at scan_clk] && [dict exists $at link_clk]} {
    set order [lmap name {agent_clk scan_clk link_clk} { lindex [dict get $at $name] 2 }]
    lassign $order agent scan link
    verdict pins/scan_clk [expr {($agent < $scan && $scan < $link) || ($link < $scan && $scan < $agent)}] \
        "agent_clk at [um $agent], scan_clk at [um $scan], link_clk at [um $link] um"
} else {
    verdict pins/scan_clk 0 "a clock port is missing"
}

# Pins: each exactly as the pin table gives it
proc read_pin_table {path} {
    set columns {pin direction side layer x_min y_min x_max y_max}
    set rows [dict create]
    set header ""
    set source ""
    set number 0
    set file [open $path r]
    foreach line [split [read $file] \n] {
        incr number
        if {[string match "# Source:*" $line]} { set source [string trim [string range $line 9 end]] }
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set fields [split $line \t]
        if {$header eq ""} {
            set header $fields
            if {$header ne $columns} { error "line $number: columns $header, not $columns" }
            continue
        }
        if {[llength $fields] != [llength $columns]} { error "line $number: [llength $fields] fields" }
        lassign $fields name direction side layer x0 y0 x1 y1
        foreach value [list $x0 $y0 $x1 $y1] {
            if {![string is entier -strict $value]} { error "line $number: coordinate $value of $name" }
        }
        if {[dict exists $rows $name]} { error "line $number: $name has a second row" }
        dict set rows $name [list $layer $x0 $y0 $x1 $y1]
    }
    close $file
    if {![dict size $rows]} { error "no rows" }
    return [list $source $rows]
}
if {$pin_table eq ""} {
    verdict pins/table 0 "no pin table is set"
} elseif {[catch {read_pin_table $pin_table} table]} {
    verdict pins/table 0 "$pin_table can't be read: $table"
} else {
    lassign $table source rows
    puts "check_floorplan: pin table $pin_table, [dict size $rows] pins, from $source"
    set off {}
    set matched 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [plain [$bterm getName]]
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {![dict exists $rows $name]} {
            lappend off "port $name has no table row"
            continue
        }
        set want [dict get $rows $name]
        dict unset rows $name
        if {[llength $shapes] != 1} {
            lappend off "$name has [llength $shapes] pin shapes, the table one"
        } elseif {[lindex $shapes 0] ne $want} {
            lappend off "$name is [lindex $shapes 0 0] ([join [lrange [lindex $shapes 0] 1 end]]), the table [lindex $want 0] ([join [lrange $want 1 end]])"
        } else {
            incr matched
        }
    }
    foreach name [dict keys $rows] {
        lappend off "table row $name has no port"
    }
    verdict pins/table [expr {![llength $off]}] [expr {[llength $off] ? "[llength $off] pins off the table, such as [join [lrange $off 0 3] {; }]" : "$matched pins on the layer and at the rectangle of the table, in DEF units"}]
}

# Scan chains
proc is_scan_flop {inst} { string match SDF* [[$inst getMaster] getName] }
proc is_register {inst} { regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName] }
proc is_repeater {inst} { regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName] }

# Return the scan inputs and scan-out ports that a net reaches through repeaters
proc scan_loads {net {depth 0}} {
    set found {}
    if {$net eq "NULL" || $depth > 16} { return $found }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[is_repeater $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} { lappend found {*}[scan_loads [$out getNet] [expr {$depth + 1}]] }
            }
        }
    }
    return $found
}

# Return the instance that drives a net, looking back through repeaters
proc driver_of {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
        }
        if {$source eq ""} { return {none {}} }
        if {![is_repeater $source] && ![string match ICG* [[$source getMaster] getName]]} {
            return [list inst $source]
        }
        set next "NULL"
        foreach iterm [$source getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set next [$iterm getNet] }
        }
        set net $next
    }
    return {none {}}
}

# Name the clock tree of a register by the cell at its root
proc tree_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {[info exists ::tree_cache($net)]} { return $::tree_cache($net) }
    lassign [driver_of $net] kind source
    set name [expr {$kind eq "inst" ? [plain [$source getName]] : $source}]
    set tree "other ($name)"
    foreach {pattern label} {*u_occ_agent/* agent *u_occ_link/* link *u_cfg_clock_switch/* register-port} {
        if {[string match $pattern $name]} { set tree $label }
    }
    set ::tree_cache($net) $tree
    return $tree
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} { incr scan_flops }
}
puts "check_floorplan: tracing chains through $scan_flops scan flops"
set chained 0
set broken {}
set mixed {}
set endings {}
set lengths {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
        lappend broken "scan_in\[$chain\] is missing"
        continue
    }
    set loads [scan_loads [$bterm getNet]]
    set flops {}
    set trees {}
    set end ""
    while {[llength $loads] == 1 && [lindex $loads 0 0] eq "flop" && [llength $flops] <= $scan_flops} {
        set inst [lindex $loads 0 1]
        lappend flops $inst
        dict incr trees [tree_of $inst]
        set loads {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { lappend loads {*}[scan_loads [$iterm getNet]] }
        }
    }
    if {[llength $loads] == 1 && [lindex $loads 0 0] eq "port"} { set end [lindex $loads 0 1] }
    if {$end ne "scan_out\[$chain\]"} {
        set why [expr {[llength $loads] ? "forks to [llength $loads] places" : "ends at no scan input or port"}]
        lappend broken "chain $chain $why after [llength $flops] flops"
        continue
    }
    incr chained [llength $flops]
    if {[dict size $trees] != 1} {
        lappend mixed "chain $chain spans [dict keys $trees]"
        continue
    }
    set tree [lindex [dict keys $trees] 0]
    if {[string match other* $tree]} {
        lappend mixed "chain $chain runs on $tree, outside the three trees"
        continue
    }
    dict lappend lengths $tree [llength $flops]
    set last [lindex $flops end]
    lassign [driver_of [[$last findITerm D] getNet]] kind source
    if {$kind eq "inst" && [is_register $source] && [tree_of $source] ne $tree} {
        lappend endings "chain $chain ends on [plain [$last getName]], which samples [tree_of $source]"
    }
}
verdict scan/chains [expr {![llength $broken]}] [expr {[llength $broken] ? "[llength $broken] of $target_chains chains broken, such as [join [lrange $broken 0 2] {; }]" : "$target_chains chains from scan_in to scan_out"}]
verdict scan/coverage [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on the chains"
verdict scan/trees [expr {![llength $mixed]}] [expr {[llength $mixed] ? [join [lrange $mixed 0 2] "; "] : "every chain stays within one clock tree"}]
set uneven {}
dict for {tree counts} $lengths {
    set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
    puts "check_floorplan: $tree tree: [llength $counts] chains of [tcl::mathfunc::min {*}$counts] to [tcl::mathfunc::max {*}$counts] flops"
    if {$spread > 1} { lappend uneven "$tree chains differ by $spread flops" }
}
if {![dict size $lengths]} {
    verdict scan/balance 0 "no chain is complete"
} else {
    verdict scan/balance [expr {![llength $uneven]}] [expr {[llength $uneven] ? [join $uneven "; "] : "chains of each tree differ by one flop at most"}]
}
verdict scan/endings [expr {![llength $endings]}] [expr {[llength $endings] ? [join [lrange $endings 0 2] "; "] : "no chain ends on a synchronizer's first stage"}]

finish
