// On-chip clock controller

module ra_occ #(
  parameter int WAIT_CYCLES = 11
) (
  input  logic pll_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic rst_n,
  output logic clk_out
);

  function automatic int bits_for(input int value);
    int bits;
    bits = 1;
    while ((1 << bits) <= value) begin
      bits++;
    end
    return bits;
  endfunction

  localparam int COUNT_W = bits_for(WAIT_CYCLES + 1);
  localparam logic [COUNT_W-1:0] FIRST_PULSE = COUNT_W'(WAIT_CYCLES - 2);
  localparam logic [COUNT_W-1:0] LAST_PULSE  = COUNT_W'(WAIT_CYCLES - 1);
  localparam logic [COUNT_W-1:0] DONE        = COUNT_W'(WAIT_CYCLES);

  logic test_mode_pll;
  logic scan_en_pll;
  logic armed_reset_flop;
  logic capture_reset_flop;
  logic [COUNT_W-1:0] count_reset_flop;
  logic pll_enable;
  logic scan_enable;
  logic pll_gated_clk;
  logic scan_gated_clk;

  // Bring test_mode and scan_en into the PLL clock
  ra_occ_sync #(
    .STAGES (2)
  ) u_test_mode_sync (
    .clk   (pll_clk),
    .rst_n (rst_n),
    .d     (test_mode),
    .q     (test_mode_pll)
  );

  ra_occ_sync #(
    .STAGES (3)
  ) u_scan_en_sync (
    .clk   (pll_clk),
    .rst_n (rst_n),
    .d     (scan_en),
    .q     (scan_en_pll)
  );

  // Count from the synchronized fall of scan_en to the capture window.
  // Pulses leave the gate on the edges WAIT_CYCLES and WAIT_CYCLES + 1
  // after the fall reaches the last synchronizer stage. The counter arms
  // again only when scan_en has been seen high.
  always_ff @(posedge pll_clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_reset_flop   <= 1'b0;
      capture_reset_flop <= 1'b0;
      count_reset_flop   <= '0;
    end else if (!test_mode_pll || scan_en_pll) begin
      armed_reset_flop   <= test_mode_pll;
      capture_reset_flop <= 1'b0;
      count_reset_flop   <= '0;
    end else if (armed_reset_flop) begin
      armed_reset_flop   <= (count_reset_flop != DONE);
      capture_reset_flop <= (count_reset_flop == FIRST_PULSE) || (count_reset_flop == LAST_PULSE);
      count_reset_flop   <= count_reset_flop + 1'b1;
    end
  end

  // Open the PLL side in functional mode, or for the capture window.
  // The raw test_mode closes it during a reset in test mode; it changes
  // only while the clocks are stopped or the resets asserted.
  assign pll_enable = capture_reset_flop || !(test_mode || test_mode_pll);

  // The tester stops scan_clk low whenever scan_en changes, so the scan
  // side needs no synchronizer.
  assign scan_enable = test_mode && scan_en;

  // Gate both clocks and merge them
  ra_clock_gate u_pll_gate (
    .clk         (pll_clk),
    .enable      (pll_enable),
    .test_enable (1'b0),
    .gated_clk   (pll_gated_clk)
  );

  ra_clock_gate u_scan_gate (
    .clk         (scan_clk),
    .enable      (scan_enable),
    .test_enable (1'b0),
    .gated_clk   (scan_gated_clk)
  );

  ra_clock_or u_clock_or (
    .clk_a   (pll_gated_clk),
    .clk_b   (scan_gated_clk),
    .clk_out (clk_out)
  );

  // Check the capture window
  initial begin
    assert (WAIT_CYCLES >= 3);
  end

endmodule
