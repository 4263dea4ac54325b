# Functional ECO settings

# The tightest global-route area of the released layout, near (114, 55) um
# between the read-data register files and the core logic. A new cell whose
# connections would put it inside is placed at the nearest edge instead.
set eco_crowded_box {104.0 45.0 124.0 65.0}

# A new cell is placed by its nets of at most this many pins
set eco_place_fanout 16

# New cells and nets take this prefix after their unit's path
set eco_name_prefix eco

# Buffers and delay cells that a chain may pass between two scan flops
set eco_chain_buffers {^(BUF|HB[1-4])x}

# Router calls while violations remain, as in the detailed route
set eco_route_passes 3
