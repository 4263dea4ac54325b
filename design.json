{
  "top": "vervain_ra",
  "files": [
    "rtl/ra_pkg.sv",
    "rtl/ra_agent_core.sv",
    "rtl/ra_async_fifo.sv",
    "rtl/ra_clock_gate.sv",
    "rtl/ra_clock_or.sv",
    "rtl/ra_clock_switch.sv",
    "rtl/ra_copyback_buffer.sv",
    "rtl/ra_fabric_port.sv",
    "rtl/ra_link_rx.sv",
    "rtl/ra_link_tx.sv",
    "rtl/ra_occ.sv",
    "rtl/ra_occ_sync.sv",
    "rtl/ra_read_buffer.sv",
    "rtl/ra_read_return.sv",
    "rtl/ra_reg_port.sv",
    "rtl/ra_regfile_128x64.sv",
    "rtl/ra_reset_sync.sv",
    "rtl/ra_rx_queue.sv",
    "rtl/ra_skid_buffer.sv",
    "rtl/ra_snoop_resolver.sv",
    "rtl/ra_sram_128x64.sv",
    "rtl/ra_sram_256x64.sv",
    "rtl/ra_sync.sv",
    "rtl/ra_tracker.sv",
    "rtl/vervain_ra.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "agent_clk", "period_ns": 0.952, "target_ns": 0.952},
    {"port": "link_clk", "period_ns": 0.714, "target_ns": 0.714},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "cfg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "agent_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "link_rst_n", "active": "low", "sync": false},
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "vervain_ra_tb",
    "files": [
      "tb/ra_tb_pkg.sv",
      "tb/ra_tb_reference.sv",
      "tb/ra_tb_l2.sv",
      "tb/ra_tb_home.sv",
      "tb/ra_tb_reg_driver.sv",
      "tb/ra_tb_monitor.sv",
      "tb/vervain_ra_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency,park_full",
      "+test=snoop_sweep",
      "+test=snoop_read,kept_in_transmit,kept_snoop",
      "+test=rx_queue,transmit_full",
      "+test=reset +verilator+rand+reset+2",
      "+test=reset_sweep,old_snoops,keep_reset,keep_ack_slots",
      "+test=registers,counter_clear,keep_agent_reset,test_clocks",
      "+test=home_errors,keep_full,keep_slots,keep_ack_dropped",
      "+test=credits,read_after_copyback,keep_mixed",
      "+test=random +seed=1",
      "+test=random +seed=5 +stalls"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/ra_tb_reference.sv",
  "macros": ["fakeram_256x64", "fakeram7_128x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings/common.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
