# Floorplan check, one pin moved

# Move fab_req_valid one M6 track north, on its edge and layer, so that only
# the pin table can tell. Run by make floorplan-check-bad on the trial tree's
# layout through FLOORPLAN_EDIT.
set bterm [[ord::get_db_block] findBTerm fab_req_valid]
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set layer [$box getTechLayer]
set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
}

# Put it back one track pitch higher
set pitch [$layer getPitch]
lassign $shape x0 y0 x1 y1
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x0 [expr {$y0 + $pitch}] $x1 [expr {$y1 + $pitch}]
$bpin setPlacementStatus FIRM
puts "move_pin: fab_req_valid from [join $shape] to $x0 [expr {$y0 + $pitch}] $x1 [expr {$y1 + $pitch}] on [$layer getName]"
