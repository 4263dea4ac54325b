// Skid buffer

module ra_skid_buffer #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,

  // Input side
  input  logic             enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  // Output side
  output logic [DEPTH-1:0] occupied,
  output logic [WIDTH-1:0] head_data,
  output logic [WIDTH-1:0] next_data,
  input  logic             out_pop
);

  // Entry 0 is the head and entries fill upward, so occupied is a thermometer
  // code and the head is always a register.
  logic [WIDTH-1:0] entry [DEPTH];
  logic             push;
  logic             pop;
  logic [DEPTH-1:0] occupied_next;
  logic [DEPTH-1:0] top;
  logic [DEPTH-1:0] first_free;

  always_comb begin
    push = in_valid && in_ready;
    pop  = out_pop && occupied[0];
    for (int i = 0; i < DEPTH; i++) begin
      top[i]        = occupied[i] && ((i == DEPTH - 1) || !occupied[(i + 1) % DEPTH]);
      first_free[i] = !occupied[i] && ((i == 0) || occupied[(i + DEPTH - 1) % DEPTH]);
    end
    if (push && !pop) begin
      occupied_next = {occupied[DEPTH-2:0], 1'b1};
    end else if (pop && !push) begin
      occupied_next = {1'b0, occupied[DEPTH-1:1]};
    end else begin
      occupied_next = occupied;
    end
  end

  // Track occupancy and the registered ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      in_ready <= 1'b0;
    end else begin
      occupied <= occupied_next;
      in_ready <= enable && !occupied_next[DEPTH-1];
    end
  end

  // Shift toward the head on a pop, and land new data above the last entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic land;

    always_comb begin
      land = push && (pop ? top[i] : first_free[i]);
    end

    always_ff @(posedge clk) begin
      if (land) begin
        entry[i] <= in_data;
      end else if (pop && (i < DEPTH - 1)) begin
        entry[i] <= entry[(i + 1) % DEPTH];
      end
    end
  end

  assign head_data = entry[0];
  assign next_data = entry[1 % DEPTH];

  // Check the handshake
  initial begin
    assert (DEPTH >= 2);
  end

  assert property (@(posedge clk) disable iff (!rst_n) push |-> !occupied[DEPTH-1]);

endmodule
