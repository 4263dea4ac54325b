// Synchronizer model with random resolution

`timescale 1ps/1ps

// A bit that changed within WINDOW_PS before a sampling edge is taken at random
// as its old or its new value, as a first stage that goes metastable would
// settle. Bits that change together can then be seen in different cycles, which
// a pointer that changes more than one bit at a time does not survive.
module ra_sync #(
  parameter int STAGES = 2,
  parameter int WIDTH  = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam int WINDOW_PS = 120;

  logic [WIDTH-1:0] stage [STAGES];
  logic [WIDTH-1:0] last_value;
  logic [WIDTH-1:0] old_value;
  longint           changed_at [WIDTH];

  // Record when each bit last changed
  initial begin
    for (int i = 0; i < WIDTH; i++) begin
      changed_at[i] = -1000000;
    end
  end

  always @(d) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] !== last_value[i]) begin
        old_value[i]  = last_value[i];
        last_value[i] = d[i];
        changed_at[i] = $time;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < STAGES; i++) begin
        stage[i] <= '0;
      end
    end else begin
      for (int i = 0; i < WIDTH; i++) begin
        if (($time - changed_at[i] < WINDOW_PS) && ($urandom_range(1, 0) == 1)) begin
          stage[0][i] <= old_value[i];
        end else begin
          stage[0][i] <= d[i];
        end
      end
      for (int i = 1; i < STAGES; i++) begin
        stage[i] <= stage[i - 1];
      end
    end
  end

  assign q = stage[STAGES-1];

endmodule
