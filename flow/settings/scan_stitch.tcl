# Scan stitching settings

set scan_chains 32
set scan_in_format {scan_in[%d]}
set scan_out_format {scan_out[%d]}
set scan_enable_port scan_en
set scan_flop_pattern {^SDFHx}

# Clock trees, by the instance at each root, in the order their chains
# take the scan ports
set tree_roots {u_occ_agent u_occ_link u_cfg_clock_switch}

# No chain ends on the first stage of a synchronizer
set synchronizer_modules {ra_sync}

# Chains run in bands across the block, west to east and back
set band_height 10.8

# scan_en buffer tree: each leaf buffer drives up to this many flops. A
# BUFx4 leaf over 24 flops spread along a chain gave 0.30 ns at SS.
set scan_enable_fanout 24
set scan_enable_buffer BUFx8_ASAP7_75t_R

# Buffers over the leaves span the die, so they are stronger and drive
# fewer pins each, to keep the slew at their loads under the limit
set scan_enable_tree_fanout 8
set scan_enable_tree_buffer BUFx12f_ASAP7_75t_R
