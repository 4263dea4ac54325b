# Power grid

source flow/common.tcl
source flow/settings/pdn.tcl
load_checkpoint floorplan

# Join every supply pin to its net
add_global_connection -net $power_net -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Standard-cell grid, with the design's supply pins on the mesh's top layer
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
set m7_strap [dict create width $m7_width \
  spacing [expr {[dict get $m9_strap spacing] + [dict get $m9_strap width] - $m7_width}] \
  pitch [dict get $m9_strap pitch] \
  offset [expr {[dict get $m9_strap offset] + ([dict get $m9_strap width] - $m7_width) / 2.0}]]
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap M8 $m8_strap M9 $m9_strap] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
    -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Macro grids: own M5 straps over each SRAM, joined down to its M4 pins
# and up to the core's M6 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $macro_grid_halo
add_pdn_stripe -grid macros -layer M5 -width [dict get $macro_m5_strap width] \
  -spacing [dict get $macro_m5_strap spacing] -pitch [dict get $macro_m5_strap pitch] \
  -offset [dict get $macro_m5_strap offset]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen -failed_via_report $flow_dir/pdn/failed_vias.rpt

# Check each supply net
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net -floorplanning -error_file $flow_dir/pdn/$net.errors.rpt
}

save_checkpoint pdn
report_stage pdn
