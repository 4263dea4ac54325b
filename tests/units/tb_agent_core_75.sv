// Agent core unit test at an odd tracker size

module tb_agent_core_75;

  tb_agent_core #(
    .ENTRIES (75)
  ) u_bench ();

endmodule
