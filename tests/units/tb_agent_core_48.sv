// Agent core unit test at the smallest tracker

module tb_agent_core_48;

  tb_agent_core #(
    .ENTRIES (48)
  ) u_bench ();

endmodule
