// Asynchronous FIFO

module ra_async_fifo #(
  parameter int WIDTH = 80,
  parameter int DEPTH = 8
) (
  // Push side
  input  logic             push_clk,
  input  logic             push_rst_n,
  input  logic             push_valid,
  output logic             push_ready,
  input  logic [WIDTH-1:0] push_data,

  // Pop side
  input  logic             pop_clk,
  input  logic             pop_rst_n,
  output logic             pop_valid,
  input  logic             pop_ready,
  output logic [WIDTH-1:0] pop_data,
  output logic             pop_pair_valid
);

  function automatic int bits_for(input int value);
    int bits;
    bits = 1;
    while ((1 << bits) < value) begin
      bits++;
    end
    return bits;
  endfunction

  localparam int INDEX_W = bits_for(DEPTH);
  localparam int POINTER_W = INDEX_W + 1;

  function automatic logic [POINTER_W-1:0] to_gray(input logic [POINTER_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_W-1:0] from_gray(input logic [POINTER_W-1:0] value);
    logic [POINTER_W-1:0] result;
    result[POINTER_W-1] = value[POINTER_W-1];
    for (int i = POINTER_W - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] write_gray;
  logic [POINTER_W-1:0] read_gray_push;
  logic [POINTER_W-1:0] read_pointer_push;
  logic push_full;
  logic push_accept;

  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] read_gray;
  logic [POINTER_W-1:0] write_gray_pop;
  logic [POINTER_W-1:0] write_pointer_pop;
  logic stored_valid;
  logic head_valid;
  logic [WIDTH-1:0] head_data;
  logic pop_accept;
  logic head_load;

  // Push side: full when the write pointer is a lap ahead of the
  // synchronized read pointer
  assign read_pointer_push = from_gray(read_gray_push);
  assign push_full = (write_pointer[INDEX_W] != read_pointer_push[INDEX_W]) && (write_pointer[INDEX_W-1:0] == read_pointer_push[INDEX_W-1:0]);
  assign push_ready = push_rst_n && !push_full;
  assign push_accept = push_valid && push_ready;

  always_ff @(posedge push_clk) begin
    if (!push_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (push_accept) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray    <= to_gray(write_pointer + 1'b1);
    end
  end

  // Write the storage flops, which need no reset
  always_ff @(posedge push_clk) begin
    if (push_accept) begin
      storage[write_pointer[INDEX_W-1:0]] <= push_data;
    end
  end

  // Cross the pointers
  ra_sync #(
    .STAGES (2),
    .WIDTH  (POINTER_W)
  ) u_write_pointer_sync (
    .clk   (pop_clk),
    .rst_n (pop_rst_n),
    .d     (write_gray),
    .q     (write_gray_pop)
  );

  ra_sync #(
    .STAGES (2),
    .WIDTH  (POINTER_W)
  ) u_read_pointer_sync (
    .clk   (push_clk),
    .rst_n (push_rst_n),
    .d     (read_gray),
    .q     (read_gray_push)
  );

  // Pop side: words in the storage that the synchronized write pointer
  // shows, ahead of the head register
  assign write_pointer_pop = from_gray(write_gray_pop);
  assign stored_valid = (write_pointer_pop != read_pointer);

  // Load the head register from the storage whenever it is empty or
  // being popped. Its load is qualified by the synchronized pointer, so
  // the storage word is stable when it is taken.
  assign pop_accept = head_valid && pop_ready;
  assign head_load = stored_valid && (!head_valid || pop_ready);

  always_ff @(posedge pop_clk) begin
    if (!pop_rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
      head_valid   <= 1'b0;
    end else if (head_load) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray    <= to_gray(read_pointer + 1'b1);
      head_valid   <= 1'b1;
    end else if (pop_accept) begin
      head_valid   <= 1'b0;
    end
  end

  always_ff @(posedge pop_clk) begin
    if (head_load) begin
      head_data <= storage[read_pointer[INDEX_W-1:0]];
    end
  end

  // Show nothing from the first instant of a reset
  assign pop_valid = pop_rst_n && head_valid;
  assign pop_data = head_data;
  assign pop_pair_valid = pop_rst_n && head_valid && stored_valid;

  // Check the size and the pointers
  initial begin
    assert (DEPTH >= 2 && (DEPTH & (DEPTH - 1)) == 0);
  end

  assert property (@(posedge push_clk) disable iff (!push_rst_n) $countones(write_gray ^ $past(write_gray)) <= 1);
  assert property (@(posedge pop_clk) disable iff (!pop_rst_n) $countones(read_gray ^ $past(read_gray)) <= 1);

endmodule
