# Floorplan check, bad input
#
# A square core at low utilization, too few macros, copy-back SRAMs that
# overlap, a read-data SRAM turned on its side and out of the core, a flop in
# a macro halo, macro supplies on no net, a fabric pin on the east edge, a
# link pin on M5, scan_clk outside the PLL clocks, one chain of 32, clocked
# straight from a port, settings off the plan, and pins off the pin table.
# The check must exit with status 1 when run from the project root as
#   FLOORPLAN_SETTINGS=tests/cases/floorplan_bad/settings \
#   FLOORPLAN_DEF=tests/cases/floorplan_bad/vervain_ra.def \
#   openroad -no_splash -exit scripts/check_floorplan.tcl
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vervain_ra ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 97560 N DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
- u_copyback_buffer/u_ram_0/u_macro fakeram7_128x64 + FIXED ( 10000 10000 ) N ;
- u_copyback_buffer/u_ram_1/u_macro fakeram7_128x64 + FIXED ( 12000 12000 ) N ;
- u_read_buffer/u_ram_0/u_macro fakeregfile_128x64 + FIXED ( 70000 10000 ) E ;
- u_read_buffer/u_ram_1/u_macro fakeregfile_128x64 + FIXED ( 80000 10000 ) N ;
- u_tracker/u_side_ram_0/u_macro fakeram_256x64 + FIXED ( 40000 50000 ) N ;
- u_stray_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 27000 15000 ) N ;
- u_chain_0_reg_0 SDFHx1_ASAP7_75t_R + PLACED ( 50000 40000 ) N ;
END COMPONENTS
PINS 8 ;
- fab_req_valid + NET fab_req_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 -9 ) ( 24 9 ) + PLACED ( 99976 60000 ) N ;
- lnk_tx_valid + NET lnk_tx_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -24 ) ( 12 24 ) + PLACED ( 99988 70000 ) N ;
- agent_clk + NET agent_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -24 ) ( 12 24 ) + PLACED ( 40000 99976 ) N ;
- link_clk + NET link_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -24 ) ( 12 24 ) + PLACED ( 50000 99976 ) N ;
- scan_clk + NET scan_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -24 ) ( 12 24 ) + PLACED ( 60000 99976 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -24 ) ( 12 24 ) + PLACED ( 62000 99976 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M7 ( -12 -24 ) ( 12 24 ) + PLACED ( 64000 99976 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M7 ( -12 -24 ) ( 12 24 ) + PLACED ( 66000 99976 ) N ;
END PINS
NETS 6 ;
- agent_clk ( PIN agent_clk ) ( u_chain_0_reg_0 CLK ) ( u_stray_reg CLK ) ;
- scan_en ( PIN scan_en ) ( u_chain_0_reg_0 SE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( u_chain_0_reg_0 SI ) ;
- scan_out[0] ( PIN scan_out[0] ) ( u_chain_0_reg_0 QN ) ;
- fab_req_valid ( PIN fab_req_valid ) ( u_chain_0_reg_0 D ) ( u_stray_reg D ) ;
- lnk_tx_valid ( PIN lnk_tx_valid ) ( u_stray_reg QN ) ;
END NETS
END DESIGN
