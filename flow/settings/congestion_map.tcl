# Congestion map settings

# The tightest global-route area of release 1.0, near (114, 55) um over the
# read-data register files, where the nets between the link side and the
# core cross them on M6
set congestion_window {104.0 45.0 124.0 65.0}

# Gcells a side of one tile of the map
set congestion_tile 4
