# Place-and-route tool hooks

# Keep the parasitics of a route that still has shorts, so that a dirty
# layout is timed and carried on to GDS. The route summary and the layout
# gate count the faults.
proc extraction_options {} {
  return {-allow_connection_faults}
}
