# Functional constraints of a broken hand-off, which read cleanly
create_clock -name clk -period 500 [get_ports {clk}]
set_input_delay 100 -clock [get_clocks {clk}] [get_ports {a}]
set_output_delay 100 -clock [get_clocks {clk}] [get_ports {y}]
