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

  // Entry storage, slot k in bank k mod 4
  logic [QMSG_W-1:0] bank_entry [BANKS][BANK_DEPTH];

  // Link-side state
  logic [1:0]             write_base;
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

  // Find lane targets by prefix count
  // Four valid lanes advance the base by zero, which is the wrap of a 2-bit count.
  logic [1:0]             lane_bank [LANES];
  logic [1:0]             push_advance;

  always_comb begin
    lane_bank[0] = write_base;
    lane_bank[1] = write_base + {1'b0, push_valid[0]};
    lane_bank[2] = write_base + {1'b0, push_valid[0]} + {1'b0, push_valid[1]};
    lane_bank[3] = write_base + {1'b0, push_valid[0]} + {1'b0, push_valid[1]} + {1'b0, push_valid[2]};
    push_advance = {1'b0, push_valid[0]} + {1'b0, push_valid[1]} + {1'b0, push_valid[2]} + {1'b0, push_valid[3]};
  end

  // Rotate lanes onto banks
  logic [BANKS-1:0][LANES-1:0] lane_hit;
  logic [BANKS-1:0]            bank_write;
  logic [BANKS-1:0]            bank_full;
  logic [BANKS-1:0]            bank_accept;
  logic [QMSG_W-1:0]           bank_data [BANKS];
  logic                        push_drop;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_data[b] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_hit[b][lane] = push_valid[lane] && (lane_bank[lane] == 2'(b));
        if (lane_hit[b][lane]) begin
          bank_data[b] = bank_data[b] | push_data[lane];
        end
      end
      bank_write[b] = |lane_hit[b];
    end
  end

  // Drop the whole push when a target bank is full
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_full[b] = (write_pointer[b][INDEX_W] != credit_pointer[b][INDEX_W]) &&
                     (write_pointer[b][INDEX_W-1:0] == credit_pointer[b][INDEX_W-1:0]);
    end
    push_drop   = |(bank_write & bank_full);
    bank_accept = push_drop ? '0 : bank_write;
  end

  always_ff @(posedge push_clk) begin
    if (!push_rst_n) begin
      write_base    <= '0;
      push_overflow <= 1'b0;
    end else begin
      push_overflow <= push_drop;
      if (!push_drop) begin
        write_base <= write_base + push_advance;
      end
    end
  end

  always_ff @(posedge push_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (bank_accept[b]) begin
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
