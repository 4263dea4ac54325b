# Place-and-route tool hooks

# Keep the parasitics of a route that still has shorts, so that a dirty
# layout is timed and carried on to GDS. The route summary and the layout
# gate count the faults.
proc extraction_options {} {
  return {-allow_connection_faults}
}

# Limit the repair of an ECO's new logic to sizing, buffering and threshold
# swaps. The tool's repair otherwise also moves cells, rebuilds cones of
# logic, copies registers and changes the clock tree, which an ECO must
# leave as they stand.
proc eco_repair_options {} {
  return {-sequence {size buffer unbuffer vt_swap swap remap} -skip_last_gasp -copy_registers off}
}

# Let that repair spend more area on the new logic, which is small
proc eco_repair_config {} {
  set_opt_config -area_per_period 20
}
