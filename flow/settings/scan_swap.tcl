# Scan swap settings

# Each plain flop takes its scan twin: DFFHQNxN to SDFHxN, in its flavour
set flop_pattern {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$}
set scan_master_format SDFHx%s_ASAP7_75t_%s

# Flops that stay off the chains. The clock controllers are never on a
# chain, and the RTL names every flop with an asynchronous clear with the
# ending _reset_flop, though those map to cells without a scan twin anyway.
set scan_excluded_modules {ra_occ ra_clock_switch}
set scan_excluded_names {*_reset_flop*}

# Scan pins are tied low until the chains are stitched
set tie_low_cell TIELOx1_ASAP7_75t_R
set tie_low_pin L
