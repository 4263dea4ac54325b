# Settings of the repair after the clock tree

# Setup slack kept in hand for the routes to come
set setup_margin 5

# Hold slack kept in hand at every corner, for the routes and extraction
set hold_margin 10

# Hold buffers may grow to this share of the cells before repair warns
set hold_buffer_percent 30
