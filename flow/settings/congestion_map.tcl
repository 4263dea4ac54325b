# Congestion map settings

# The tightest global-route area of release 1.0, near (114, 55) um between
# the read-data register files and the core logic
set congestion_window {104.0 45.0 124.0 65.0}

# Gcells a side of one tile of the map
set congestion_tile 4
