// Reset synchronizer

module ra_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n
);

  // These two flops keep their asynchronous clear, so the scan swap skips
  // every register whose name ends in _reset_flop.
  logic first_reset_flop;
  logic second_reset_flop;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_reset_flop  <= 1'b0;
      second_reset_flop <= 1'b0;
    end else begin
      first_reset_flop  <= 1'b1;
      second_reset_flop <= first_reset_flop;
    end
  end

  assign rst_sync_n = second_reset_flop;

endmodule
