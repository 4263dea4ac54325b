rtl/ra_pkg.sv
rtl/ra_agent_core.sv
rtl/ra_async_fifo.sv
rtl/ra_clock_gate.sv
rtl/ra_clock_or.sv
rtl/ra_clock_switch.sv
rtl/ra_copyback_buffer.sv
rtl/ra_fabric_port.sv
rtl/ra_link_rx.sv
rtl/ra_link_tx.sv
rtl/ra_occ.sv
rtl/ra_occ_sync.sv
rtl/ra_read_buffer.sv
rtl/ra_read_return.sv
rtl/ra_reg_port.sv
rtl/ra_regfile_128x64.sv
rtl/ra_reset_sync.sv
rtl/ra_rx_queue.sv
rtl/ra_skid_buffer.sv
rtl/ra_snoop_resolver.sv
rtl/ra_sram_128x64.sv
rtl/ra_sram_256x64.sv
rtl/ra_sync.sv
rtl/ra_tracker.sv
rtl/vervain_ra.sv
macros/fakeram7_128x64.sv
macros/fakeram_256x64.sv
macros/fakeregfile_128x64.sv
tb/ra_tb_pkg.sv
tb/ra_tb_reference.sv
tb/ra_tb_l2.sv
tb/ra_tb_home.sv
tb/ra_tb_reg_driver.sv
tb/ra_tb_monitor.sv
tb/vervain_ra_tb.sv
