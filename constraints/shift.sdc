# Vervain-RA scan shift mode

# Clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
# The PLL clocks keep running in shift and reach only the flops inside their OCC
create_clock -name agent_clk -period 952 [get_ports agent_clk]
create_clock -name link_clk -period 714 [get_ports link_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -setup 29 [get_clocks agent_clk]
set_clock_uncertainty -setup 21 [get_clocks link_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold test_mode high, so the register port runs on scan_clk and each OCC opens its scan-side gate with scan_en
set_case_analysis 1 [get_ports test_mode]
# Hold cfg_clk still, since the clock switch passes scan_clk alone while test_mode is high
set_case_analysis 0 [get_ports cfg_clk]
# Hold the agent OCC's PLL-side gate closed, as it is while scan_en is high, so its tree carries scan_clk alone
set_case_analysis 0 [get_pins u_occ_agent/u_pll_gate/u_icg/GCLK]
# Hold the link OCC's PLL-side gate closed for the same reason
set_case_analysis 0 [get_pins u_occ_link/u_pll_gate/u_icg/GCLK]

source [file join [file dirname [info script]] common.tcl]

# Loads
set_load 5 [all_outputs]

# Tester ports
set_port_budget scan_clk 5000 [get_ports {fab_* lnk_* reg_* scan_in* scan_out* scan_en}]

# Resets
# Every reset pin reaches a synchronizer on the link clock, so each is bounded to one link period
set_max_delay -ignore_clock_latency 714 -from [get_ports {agent_rst_n link_rst_n cfg_rst_n}]
# Resets are released through synchronizers, so removal is not checked at their pins
set_false_path -hold -from [get_ports {agent_rst_n link_rst_n cfg_rst_n}]

# OCC capture triggers
# scan_en enters each OCC through a synchronizer on its PLL clock and must arrive within 10 ns of its fall
set_max_delay -ignore_clock_latency 10000 -from [get_clocks scan_clk] -to [get_clocks agent_clk]
# The link OCC takes scan_en the same way
set_max_delay -ignore_clock_latency 10000 -from [get_clocks scan_clk] -to [get_clocks link_clk]
# The agent OCC's trigger is synchronized, so it takes no hold check
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks agent_clk]
# The link OCC's trigger is synchronized, so it takes no hold check
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks link_clk]
