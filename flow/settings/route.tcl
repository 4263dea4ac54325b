# Detailed route settings

set bottom_layer M2
set top_layer M7
set end_iteration 64
set route_seed 1

# Router calls while violations remain
set route_passes 3
