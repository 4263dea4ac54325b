# Common settings

set design vervain_ra
set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Threshold flavours, base flavour first
set vt_flavours {R L SL}

# Standard cells at the slow (SS) and fast (FF) corners, in the dated sets
# of the kit's own flow, each file read once. Note that the kit's 211120 FF
# file of the RVT SIMPLE cells links to its 250407 file, whose XOR2 and
# XNOR2 cells carry a non-unate arc that the SS view lacks. The timer warns
# (STA-1122) and skips that arc, keeping the unate arcs of both corners.
set cell_lib_dates {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123}
foreach {corner kit_corner} {slow SS fast FF} {
  set ${corner}_libs {}
  foreach vt $vt_flavours {
    foreach group {INVBUF SIMPLE AO OA} {
      lappend ${corner}_libs $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${kit_corner}_nldm_[dict get $cell_lib_dates $group].lib.gz
    }
    lappend ${corner}_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${kit_corner}_nldm_[dict get $cell_lib_dates SEQ].lib
  }
}

# Corners of the stages after the clock tree, and the names that sign-off
# gives them
set repair_corners {slow fast}
set corner_names {slow SS fast FF}

# SRAM macros, read after the cells
set macro_masters {fakeram7_128x64 fakeregfile_128x64 fakeram_256x64}
set macro_clock_pins {clk rclk wclk}
set macro_libs {}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_libs $platform_dir/lib/NLDM/$master.lib
  lappend macro_lefs $platform_dir/lef/$master.lef
}

# Physical views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Cells kept out of synthesis. DFFHQx4 and DFFLQx4 have no scan twin, and
# the scan flops come in only by the swap after the floorplan. The
# fractional-drive cells are barred as in the kit's own flow, because their
# pins are hard to reach.
set dont_use_cells {DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Cells kept out of layout repair, which may size the scan flops
set layout_dont_use {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7*}

# Signals on M2 to M7, with the cells' own pins on M1
set signal_layers M2-M7
