# Settings of the repair after the clock tree

# Setup slack kept in hand for the routes to come
set setup_margin 5

# Hold slack kept in hand at every corner, for the routes and extraction
set hold_margin 10

# Hold buffers may grow to this share of the cells before repair warns
set hold_buffer_percent 30

# Delay cells after each scan_in port. In shift mode the port's hold is
# counted from the mean clock arrival, and a first flop late in its tree
# missed it by up to 20 ps at FF. The functional constraints give scan_in
# no hold check, so their repair never pads these paths.
set scan_in_delay_cells 4
set scan_in_delay_cell BUFx2_ASAP7_75t_R
