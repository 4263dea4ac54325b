// Receive queue

module ra_rx_queue
  import ra_pkg::*;
(
  // Link side
  input  logic                   push_clk,
  input  logic                   push_rst_n,
  input  logic [3:0]             push_valid,
  input  logic [3:0][QMSG_W-1:0] push_data,
  output logic                   push_overflow,
  output logic [2:0]             release_count,

  // Agent side
  input  logic                   pop_clk,
  input  logic                   pop_rst_n,
  output logic [1:0]             head_valid,
  output logic [1:0][QMSG_W-1:0] head_data,
  input  logic [1:0]             pop_count
);

  localparam int BANKS      = 4;
  localparam int LANES      = 4;
  localparam int BANK_DEPTH = RXQ_DEPTH / BANKS;
  localparam int INDEX_W    = 4;
  localparam int POINTER_W  = INDEX_W + 1;

  typedef logic [POINTER_W-1:0] pointer_t;

  function automatic pointer_t to_gray(input pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t from_gray(input pointer_t gray);
    pointer_t value;
    value[POINTER_W-1] = gray[POINTER_W-1];
    for (int i = POINTER_W - 2; i >= 0; i--) begin
      value[i] = value[i + 1] ^ gray[i];
    end
    return value;
  endfunction

  // Count valid lanes, one-hot
  function automatic logic [3:0] count_lanes(input logic [2:0] lanes);
    logic [3:0] count;
    count = 4'b0001;
    for (int i = 0; i < 3; i++) begin
      if (lanes[i]) begin
        count = {count[2:0], count[3]};
      end
    end
    return count;
  endfunction

  // Entry storage, slot k in bank k mod 4
  logic [QMSG_W-1:0] bank_entry [BANKS][BANK_DEPTH];

  // Link-side state
  logic [BANKS-1:0]       write_turn;
  pointer_t               write_pointer [BANKS];
  pointer_t               write_gray [BANKS];
  logic [1:0]             credit_base;
  pointer_t               credit_pointer [BANKS];
  pointer_t               read_gray_link [BANKS];

  // Agent-side state
  logic [1:0]             read_base;
  pointer_t               read_pointer [BANKS];
  pointer_t               read_gray [BANKS];
  pointer_t               write_gray_agent [BANKS];

  // Rank each lane by the valid lanes below it
  // Ranks, counts and the turn are one-hot, so that the prefix count and the
  // rotation are each a gate or two deep.
  logic [LANES-1:0][3:0] lane_rank;
  logic [3:0]            push_count;
  logic [3:0]            lanes_beyond;

  always_comb begin
    lane_rank[0] = 4'b0001;
    lane_rank[1] = count_lanes({2'b00, push_valid[0]});
    lane_rank[2] = count_lanes({1'b0, push_valid[1:0]});
    lane_rank[3] = count_lanes(push_valid[2:0]);
    push_count   = count_lanes(push_valid[2:0]);
    // Four lanes wrap to zero, which leaves the turn where it was
    if (push_valid[3]) begin
      push_count = {push_count[2:0], push_count[3]};
    end
    lanes_beyond = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (push_valid[lane]) begin
        lanes_beyond = {lanes_beyond[2:0], 1'b1};
      end
    end
  end

  // Rotate lanes onto banks from the bank whose turn it is
  logic [BANKS-1:0][LANES-1:0] lane_hit;
  logic [BANKS-1:0]            bank_write;
  logic [QMSG_W-1:0]           bank_data [BANKS];
  logic [BANKS-1:0]            turn_next;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_data[b]  = '0;
      bank_write[b] = 1'b0;
      turn_next[b]  = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_hit[b][lane] = 1'b0;
        for (int k = 0; k < LANES; k++) begin
          if (lane_rank[lane][k] && write_turn[(b - k + BANKS) % BANKS]) begin
            lane_hit[b][lane] = push_valid[lane];
          end
        end
        if (lane_hit[b][lane]) begin
          bank_data[b] = bank_data[b] | push_data[lane];
        end
      end
      for (int k = 0; k < BANKS; k++) begin
        if (write_turn[(b - k + BANKS) % BANKS]) begin
          bank_write[b] = bank_write[b] | lanes_beyond[k];
          turn_next[b]  = turn_next[b] | push_count[k];
        end
      end
    end
  end

  // Drop the whole push when a target bank is full
  // The full flags are turned to the write turn ahead of the push, so the drop is
  // two gates behind the lane count. Entries are written by their own bank's full
  // flag alone, so the drop does not reach their enables. A bank that is not full
  // writes only past its pointer, where a dropped word is never seen and the next
  // push overwrites it.
  logic [BANKS-1:0] bank_full;
  logic [BANKS-1:0] full_ahead;
  logic [BANKS-1:0] bank_store;
  logic [BANKS-1:0] bank_accept;
  logic             push_drop;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_full[b] = (write_pointer[b][INDEX_W] != credit_pointer[b][INDEX_W]) &&
                     (write_pointer[b][INDEX_W-1:0] == credit_pointer[b][INDEX_W-1:0]);
    end
    full_ahead = '0;
    for (int k = 0; k < BANKS; k++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (write_turn[b] && bank_full[(b + k) % BANKS]) begin
          full_ahead[k] = 1'b1;
        end
      end
    end
    push_drop   = |(lanes_beyond & full_ahead);
    bank_store  = bank_write & ~bank_full;
    bank_accept = push_drop ? '0 : bank_write;
  end

  always_ff @(posedge push_clk) begin
    if (!push_rst_n) begin
      write_turn    <= 4'b0001;
      push_overflow <= 1'b0;
    end else begin
      push_overflow <= push_drop;
      if (!push_drop) begin
        write_turn <= turn_next;
      end
    end
  end

  always_ff @(posedge push_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (bank_store[b]) begin
        bank_entry[b][write_pointer[b][INDEX_W-1:0]] <= bank_data[b];
      end
    end
  end

  // Release slots in queue order
  // A bank's read pointer can be seen in the link clock before the pointer of
  // an older slot's bank, so slots are released only as an unbroken prefix.
  // The home then never holds a credit for a slot that is still occupied.
  logic [BANKS-1:0] bank_released;
  logic [1:0]       release_bank [BANKS];
  logic [BANKS-1:0] release_step;
  logic [BANKS-1:0] credit_advance;
  logic [2:0]       release_total;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_released[b] = from_gray(read_gray_link[b]) != credit_pointer[b];
      release_bank[b]  = credit_base + 2'(b);
    end
    release_step[0] = bank_released[release_bank[0]];
    release_step[1] = release_step[0] && bank_released[release_bank[1]];
    release_step[2] = release_step[1] && bank_released[release_bank[2]];
    release_step[3] = release_step[2] && bank_released[release_bank[3]];
    for (int b = 0; b < BANKS; b++) begin
      credit_advance[b] = release_step[2'(2'(b) - credit_base)];
    end
    release_total = {2'b0, release_step[0]} + {2'b0, release_step[1]} + {2'b0, release_step[2]} + {2'b0, release_step[3]};
  end

  always_ff @(posedge push_clk) begin
    if (!push_rst_n) begin
      credit_base   <= '0;
      release_count <= '0;
    end else begin
      credit_base   <= credit_base + release_total[1:0];
      release_count <= release_total;
    end
  end

  // Head and next entry
  logic [BANKS-1:0]  bank_ready;
  logic [QMSG_W-1:0] bank_head [BANKS];
  logic [1:0]        next_base;
  logic [BANKS-1:0]  bank_pop;

  always_comb begin
    next_base = read_base + 2'd1;
    for (int b = 0; b < BANKS; b++) begin
      bank_ready[b] = write_gray_agent[b] != read_gray[b];
      bank_head[b]  = bank_entry[b][read_pointer[b][INDEX_W-1:0]];
      bank_pop[b]   = ((pop_count != 2'd0) && (read_base == 2'(b))) ||
                      ((pop_count == 2'd2) && (next_base == 2'(b)));
    end
    head_valid[0] = bank_ready[read_base];
    head_valid[1] = bank_ready[read_base] && bank_ready[next_base];
    head_data[0]  = bank_head[read_base];
    head_data[1]  = bank_head[next_base];
  end

  always_ff @(posedge pop_clk) begin
    if (!pop_rst_n) begin
      read_base <= '0;
    end else begin
      read_base <= read_base + pop_count;
    end
  end

  // Bank pointers and their crossings
  for (genvar b = 0; b < BANKS; b++) begin : g_bank

    always_ff @(posedge push_clk) begin
      if (!push_rst_n) begin
        write_pointer[b]  <= '0;
        write_gray[b]     <= '0;
        credit_pointer[b] <= '0;
      end else begin
        if (bank_accept[b]) begin
          write_pointer[b] <= write_pointer[b] + 1'b1;
          write_gray[b]    <= to_gray(write_pointer[b] + 1'b1);
        end
        if (credit_advance[b]) begin
          credit_pointer[b] <= credit_pointer[b] + 1'b1;
        end
      end
    end

    always_ff @(posedge pop_clk) begin
      if (!pop_rst_n) begin
        read_pointer[b] <= '0;
        read_gray[b]    <= '0;
      end else if (bank_pop[b]) begin
        read_pointer[b] <= read_pointer[b] + 1'b1;
        read_gray[b]    <= to_gray(read_pointer[b] + 1'b1);
      end
    end

    ra_sync #(
      .STAGES (2),
      .WIDTH  (POINTER_W)
    ) u_write_sync (
      .clk   (pop_clk),
      .rst_n (pop_rst_n),
      .d     (write_gray[b]),
      .q     (write_gray_agent[b])
    );

    ra_sync #(
      .STAGES (2),
      .WIDTH  (POINTER_W)
    ) u_read_sync (
      .clk   (push_clk),
      .rst_n (push_rst_n),
      .d     (read_gray[b]),
      .q     (read_gray_link[b])
    );

    // Check single steps and single writes
    a_write_step: assert property (@(posedge push_clk) disable iff (!push_rst_n)
      $countones(write_gray[b] ^ $past(write_gray[b])) <= 1);
    a_read_step: assert property (@(posedge pop_clk) disable iff (!pop_rst_n)
      $countones(read_gray[b] ^ $past(read_gray[b])) <= 1);
    a_credit_step: assert property (@(posedge push_clk) disable iff (!push_rst_n)
      pointer_t'(credit_pointer[b] - $past(credit_pointer[b])) <= pointer_t'(1));
    a_one_write: assert property (@(posedge push_clk) disable iff (!push_rst_n)
      $countones(lane_hit[b]) <= 1);

  end

  // Check pops against visible entries
  a_pop_visible: assert property (@(posedge pop_clk) disable iff (!pop_rst_n)
    (pop_count == 2'd0) || (pop_count == 2'd1 && head_valid[0]) || (pop_count == 2'd2 && head_valid[1]));

endmodule
