// Register-port clock switch

module ra_clock_switch (
  input  logic cfg_clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic cfg_gated_clk;
  logic scan_gated_clk;

  // Select by test_mode alone. It changes only while the clocks are
  // stopped or the resets asserted, so the gates need no synchronizer.
  ra_clock_gate u_cfg_gate (
    .clk         (cfg_clk),
    .enable      (!test_mode),
    .test_enable (1'b0),
    .gated_clk   (cfg_gated_clk)
  );

  ra_clock_gate u_scan_gate (
    .clk         (scan_clk),
    .enable      (test_mode),
    .test_enable (1'b0),
    .gated_clk   (scan_gated_clk)
  );

  ra_clock_or u_clock_or (
    .clk_a   (cfg_gated_clk),
    .clk_b   (scan_gated_clk),
    .clk_out (clk_out)
  );

endmodule
