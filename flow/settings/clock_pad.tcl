# scan_clk fork padding settings

# Pad buffers in the base flavour, the slowest. A tree takes another while
# it is more than half a buffer's delay earlier than the latest tree, so a
# pad misses by half a buffer at most. The first buffer's delay is taken
# as the step, and each measured delay after it.
set pad_buffer BUFx2_ASAP7_75t_R
set pad_step 28.0
set pad_limit 24
