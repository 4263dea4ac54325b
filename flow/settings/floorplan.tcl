# Floorplan settings

# Outline: cells and macros fill 62% of the core, whose west and east
# edges are 1.5 times its width
set core_utilization 0.62
set aspect_ratio 1.5

# Outline frozen with the RTL of commit e2832e0: its synthesized cells
# (10,313.1 um2) and the 18 macros (6,540.9 um2) at 62% give a core of 2,500
# sites by 750 rows, 135.00 x 202.50 um, in a die of 139.32 x 208.98 um
# (29,115 um2). The floorplan stage still derives the outline from each
# netlist, prints what it gives, and builds the frozen one.
set frozen_core_sites 2500
set frozen_core_rows 750

# Die margins around the core, in the outline's proportion so that die and
# core are both 1.5 times as tall as wide. 2.16 um is forty sites and 3.24
# um twelve rows.
set core_margin_x 2.16
set core_margin_y [expr {$aspect_ratio * $core_margin_x}]
set site_name asap7sc7p5t

# Rows narrower than 14 um beside a macro get no taps, so every gap between
# a macro and the core edge or another macro is either zero or at least this
set min_row_width 14.0

# Row keep-out around each macro, for the endcaps and the M4 pin stubs
set macro_halo 1.08

# Gap between the macros of a stack, eight M4 pitches. Abutted, the pins
# next to a macro's top or bottom edge could be reached only through the
# neighbour's blockage. The gap lies inside the row keep-out.
set macro_stack_gap 0.384

# Taps at the kit's spacing
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Macros of each group, by master
set copyback_master fakeram7_128x64
set read_data_master fakeregfile_128x64
set tracker_master fakeram_256x64

# Room in front of each SRAM input for hold buffers, about five an input at
# every corner. The channel holds these and the port logic of its side at
# half density at most.
set hold_buffers_per_input 5
set hold_buffer_cell BUFx2_ASAP7_75t_R
set channel_density 0.5
set west_channel_modules {ra_fabric_port}
set east_channel_modules {ra_link_rx}

# Pins: every signal and clock pin stands where release 1.0 placed it, as
# the pin table gives it. The floorplan check holds the edge layers.
set pin_table flow/settings/pins.tsv
set horizontal_pin_layers {M4 M6}
set vertical_pin_layers {M5 M7}

# Each clock switch sits in a small region just inside the north edge, under
# its own clock pin, so the scan_clk fork to all three is short and its
# branches match
set clock_roots {agent_clk u_occ_agent cfg_clk u_cfg_clock_switch link_clk u_occ_link}
set clock_root_density 0.3
set clock_root_least_side 3.0
