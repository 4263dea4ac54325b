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
# check, so their repair never pads these paths. The link tree runs about
# 34 ps behind that mean at FF in shift, behind the scan_clk padding of the
# link switch, so a path from lnk_rx_flit needs about 48 ps there. With
# one delay cell these ports missed by 3.8 ps into u_link_rx (89
# endpoints), and with two by 2.1 ps (6 endpoints), because the functional
# repair then left out the hold buffer it had added. Four cells, about 12
# ps each, cover it without that buffer.
set scan_in_delay_cell BUFx2_ASAP7_75t_R
set port_delay_cells {{scan_in\[*\]} 4 {lnk_rx_flit\[*\]} 4}
