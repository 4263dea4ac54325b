# Functional ECO settings

# The tightest global-route area of releases 1.0 and 1.2, near (114, 55) um
# over the read-data register files, where the nets between the link side
# and the core cross them on M6. A new cell whose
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

# Setup margin of the repair of the new logic before it is routed in
# detail. Wires estimated from placement gave 20 to 37 ps more slack than
# the routed ones (ECO 2); the repair now times global routes, which leave
# a smaller gap.
set eco_setup_margin 20

# Calls of that repair at most, each from where the last one ended
set eco_setup_repairs 3

# Regrouping of new AND and OR chains: paths under this slack, and the
# least gain in input slack that makes a swap worth trying (ps)
set eco_regroup_margin 20
set eco_regroup_gain 10

# Least hold slack at the fast corner that a new cell's input keeps when it
# is moved ahead of a buffer (ps)
set eco_retap_hold_floor 15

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

# The routed repair of setup worsened the ECO 2 rebuild (commit 4386dfc:
# setup at SS from -28.9 to -30.8 ps, total from -3,030 to -6,731 ps in its
# first round), since it may change only new cells and buffers nets that
# other paths share; the routed repair then mends hold only
set eco_repair_setup 0

# Hold margin at SRAM inputs on nets that the ECO changed. Sign-off read the hold
# slack of one such pin 3.9 ps below the flow's (ECO 2, 0fd06a3 build:
# flow +3.43 ps, sign-off -0.47 ps), so each one under this margin at the
# fast corner gets a hold buffer after the routed repair (ps)
set eco_macro_hold_margin 6
set eco_macro_hold_cell BUFx2_ASAP7_75t_R
