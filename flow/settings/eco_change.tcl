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

# Loads that a clock leaf net may drive, as the clock buffers' fanout limit
set eco_leaf_loads 32

# Tie cell and pin that hold a removed register's remaining loads low
set eco_tie_cell {TIELOx1_ASAP7_75t_R L}

# Setup margin of the repair of the new logic before it is routed. Wires
# estimated from placement gave about 20 ps more slack than the routed ones.
set eco_setup_margin 30

# Kept cells that may take a faster threshold where setup still misses,
# before the route and after the routed repair. Setup did not close within
# the bound of 100 resized kept cells (ECO 2, runs 9 and 10).
set eco_kept_swaps 400
set eco_repair_kept_swaps 400

# Routed repair of the ECO: rounds while a corner misses, and its margins.
# A hold margin just under zero lets the repair pad no end that already
# meets hold, where a margin of zero pads several hundred narrow ones.
set eco_repair_rounds 2
set eco_repair_setup_margin 0
set eco_repair_hold_margin -0.001
