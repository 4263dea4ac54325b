# Settings of the routed timing repair

# Rounds of repair and reroute while a corner misses setup or hold
set eco_rounds 2
set eco_setup_margin 0
set eco_hold_margin 2
