# Vervain-RA at-speed capture mode

# Clocks
create_clock -name agent_clk -period 952 [get_ports agent_clk]
create_clock -name link_clk -period 714 [get_ports link_clk]
# scan_clk gives the register-port domain its slow capture pulse
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 29 [get_clocks agent_clk]
set_clock_uncertainty -setup 21 [get_clocks link_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold test_mode high, so the register port runs on scan_clk
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en low, as it is while each OCC passes its two capture pulses, which closes each OCC's scan-side gate
set_case_analysis 0 [get_ports scan_en]
# Hold cfg_clk still, since the clock switch passes scan_clk alone while test_mode is high
set_case_analysis 0 [get_ports cfg_clk]

source [file join [file dirname [info script]] common.tcl]

# Loads
set_load 3 [get_ports -filter "direction == output" fab_*]
set_load 5 [get_ports -filter "direction == output" {lnk_* reg_* scan_out*}]

# Fabric port
set_port_budget agent_clk 380 [get_ports fab_*]

# Link
set_port_budget link_clk 320 [get_ports lnk_*]

# Register port
set_port_budget scan_clk 5000 [get_ports reg_*]

# Resets
# Every reset pin reaches a synchronizer on the link clock, so each is bounded to one link period
set_max_delay -ignore_clock_latency 714 -from [get_ports {agent_rst_n link_rst_n cfg_rst_n}]
# Resets are released through synchronizers, so removal is not checked at their pins
set_false_path -hold -from [get_ports {agent_rst_n link_rst_n cfg_rst_n}]

# Scan ports, once the chains are stitched after placement
set stitched [llength [get_pins -quiet -of_objects [get_nets -quiet scan_in*] -filter "direction == input"]]
if {$stitched} {
    # scan_in feeds only scan inputs, which scan_en low deselects, so it is bounded to the tester's budget
    set_max_delay -ignore_clock_latency 5000 -from [get_ports scan_in*]
    # scan_in is not sampled in capture, so it takes no hold check
    set_false_path -hold -from [get_ports scan_in*]
    # scan_out is undefined in capture and is bounded to the tester's budget only to leave no output open
    set_max_delay -ignore_clock_latency 5000 -to [get_ports scan_out*]
}

# Crossings between agent_clk and link_clk
# Agent to link passes the transmit FIFOs' Gray pointers and words and the reset copy
set_max_delay -ignore_clock_latency 714 -from [get_clocks agent_clk] -to [get_clocks link_clk]
# Link to agent passes the receive queue's bank pointers, read-done qualified SRAM data and error counts
set_max_delay -ignore_clock_latency 714 -from [get_clocks link_clk] -to [get_clocks agent_clk]
# Agent to link is synchronized, so it takes no hold check
set_false_path -hold -from [get_clocks agent_clk] -to [get_clocks link_clk]
# Link to agent is synchronized, so it takes no hold check
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks agent_clk]

# Crossings between scan_clk and agent_clk
# The register port on scan_clk writes the agent domain behind a synchronized request
set_max_delay -ignore_clock_latency 952 -from [get_clocks scan_clk] -to [get_clocks agent_clk]
# Status and error counts return to the register port behind a synchronized acknowledge
set_max_delay -ignore_clock_latency 952 -from [get_clocks agent_clk] -to [get_clocks scan_clk]
# Register writes into the agent domain are synchronized, so they take no hold check
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks agent_clk]
# Register reads from the agent domain are synchronized, so they take no hold check
set_false_path -hold -from [get_clocks agent_clk] -to [get_clocks scan_clk]

# Crossings between scan_clk and link_clk
# Credit limits reach the link domain as static words, taken when the link reset ends
set_max_delay -ignore_clock_latency 714 -from [get_clocks scan_clk] -to [get_clocks link_clk]
# Link error counts return to the register port behind a synchronized acknowledge
set_max_delay -ignore_clock_latency 714 -from [get_clocks link_clk] -to [get_clocks scan_clk]
# Register writes into the link domain are synchronized, so they take no hold check
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks link_clk]
# Register reads from the link domain are synchronized, so they take no hold check
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks scan_clk]
