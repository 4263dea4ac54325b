# Settings of the repair after the clock tree

# Setup slack kept in hand for the routes to come
set setup_margin 5

# Hold slack kept in hand at every corner, for the routes and extraction
set hold_margin 10

# Hold buffers may grow to this share of the cells before repair warns
set hold_buffer_percent 30

# Delay cells after each port of these patterns, with the count for each.
# In shift mode a port's hold is counted from the mean scan_clk arrival
# over the three trees. A first scan flop late in its tree missed it by up
# to 20 ps at FF, and the functional constraints give scan_in no hold
# check, so their repair never pads these paths. The lnk_rx_flit ports
# missed by 3.2 ps into u_link_rx with the functional margin met.
set scan_in_delay_cell BUFx2_ASAP7_75t_R
set port_delay_cells {{scan_in\[*\]} 4 {lnk_rx_flit\[*\]} 1}
