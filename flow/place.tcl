# Global placement

source flow/common.tcl
source flow/settings/place.tcl
load_checkpoint scan_swap

# Derive the target density from the placed share of the free core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set fixed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$inst isFixed] || [$master isBlock]} {
    set fixed_area [expr {$fixed_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set density [expr {$cell_area / ($core_area - $fixed_area) + $density_margin}]
puts [format "Movable cells %.1f um2 in %.1f um2 free, target density %.3f" \
  $cell_area [expr {$core_area - $fixed_area}] $density]

global_placement -timing_driven -routability_driven -density $density -random_seed $place_seed

estimate_parasitics -placement
save_checkpoint place
report_stage place
