# Clock tree settings

# Trial tree at the slow corner in the fast flavours, for the least
# insertion; the specification caps it at 380 ps from port to flops
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set insertion_limit 380

# Loads that a clock net may drive, the constraints' fanout limit. An SRAM's
# leaf buffer joins the nearest net above the register leaves with room.
set clock_net_loads 32

# Skew within each domain is held to 60 ps, of which routing takes 10
set tree_max_skew 50

# Clock wires on M6 and M7, the least resistive signal layers, under a rule
# of twice the width and spacing above the leaf nets
set clock_layers M6-M7
set clock_rule clock_double
set clock_rule_layers M6:M7


# scan_clk has no tree in the functional mode, so its fork to the three
# clock switches gets a root buffer at the pin and a branch buffer at each
# switch, from which the shift-mode report derives the padding
set fork_port scan_clk
set fork_root_buffer BUFx12f_ASAP7_75t_SL
set fork_branch_buffer BUFx8_ASAP7_75t_SL
