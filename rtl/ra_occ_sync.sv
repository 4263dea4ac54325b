// Clock-control synchronizer

module ra_occ_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  // Clear asynchronously, so that a reset opens the PLL side in functional
  // mode before any clock edge. The scan swap skips these flops by the
  // _reset_flop ending.
  logic [STAGES-1:0] stage_reset_flop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_reset_flop <= '0;
    end else begin
      stage_reset_flop <= {stage_reset_flop[STAGES-2:0], d};
    end
  end

  assign q = stage_reset_flop[STAGES-1];

endmodule
