// Read return

module ra_read_return
  import ra_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 128
) (
  input  logic              clk,
  input  logic              rst_n,

  // Read-dones and error ends, in order
  input  logic              push,
  input  logic [LINE_W-1:0] push_tag,
  input  logic [1:0]        push_state,
  input  logic              push_bank,

  // Tracker SRAM
  output logic              read,
  output logic              read_bank,
  output logic [LINE_W-1:0] read_tag,
  input  logic [TID_W-1:0]  word_tid0,
  input  logic [TID_W-1:0]  word_tid1,

  // Read-data buffer
  output logic              buffer_read,
  output logic [LINE_W-1:0] buffer_line,
  output logic              buffer_beat,
  input  logic [BEAT_W-1:0] buffer_data,

  // Fabric read-data port
  output logic              beat_push,
  output logic [BEAT_W-1:0] beat_data,
  output logic [TID_W-1:0]  beat_tid,
  output logic [1:0]        beat_resp,
  output logic              beat_last,
  output logic [LINE_W-1:0] beat_tag,
  input  logic [1:0]        rdat_count
);

  localparam int E = TRACKER_ENTRIES;

  // Order of read-dones
  // Every read holds one entry, so the queue never overfills. The lap bits
  // tell a full queue from an empty one, and the queue is not empty while
  // the pointers differ, so the late push reaches only the tail's load.
  logic [LINE_W+2:0]  order [E];
  logic [LINE_W-1:0]  order_head;
  logic [LINE_W-1:0]  order_tail;
  logic               head_lap;
  logic               tail_lap;
  logic               order_waiting;
  logic               order_pop;
  logic [LINE_W-1:0]  head_tag;
  logic [1:0]         head_state;
  logic               head_bank;

  assign head_tag   = order[order_head][LINE_W-1:0];
  assign head_state = order[order_head][LINE_W +: 2];
  assign head_bank  = order[order_head][LINE_W + 2];

  assign order_waiting = (order_head != order_tail) || (head_lap != tail_lap);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head <= '0;
      order_tail <= '0;
      head_lap   <= 1'b0;
      tail_lap   <= 1'b0;
    end else begin
      if (order_pop) begin
        order_head <= (order_head == LINE_W'(E - 1)) ? '0 : order_head + 1'b1;
        head_lap   <= head_lap ^ (order_head == LINE_W'(E - 1));
      end
      if (push) begin
        order_tail <= (order_tail == LINE_W'(E - 1)) ? '0 : order_tail + 1'b1;
        tail_lap   <= tail_lap ^ (order_tail == LINE_W'(E - 1));
      end
    end
  end

  // Write only below E, so that a tail pointer outside the queue, which
  // only a random start state gives, writes no word. Left to the tools,
  // synthesis dropped such a write and the sign-off register check wrote
  // another word, so every word of the queue compared unequal.
  always_ff @(posedge clk) begin
    if (push && {1'b0, order_tail} < (LINE_W + 1)'(E)) begin
      order[order_tail] <= {push_bank, push_state, push_tag};
    end
  end

  // Stage A reads the tracker SRAM word for the transaction ID
  // Its first cycle reads and its second takes the word. R2 writes the other
  // SRAM in the cycle of the read.
  logic              a_valid;
  logic              a_first;
  logic              a_bank;
  logic [LINE_W-1:0] a_tag;
  logic [1:0]        a_state;
  logic [TID_W-1:0]  a_tid;
  logic              a_tid_valid;
  logic [TID_W-1:0]  word_tid;
  logic              a_move;
  logic              a_load;

  // Stage B reads the two beats
  logic              b_valid;
  logic [LINE_W-1:0] b_tag;
  logic [1:0]        b_state;
  logic [TID_W-1:0]  b_tid;
  logic              b_beat;
  logic              issue;
  logic              b_free;
  logic              in_flight;

  always_comb begin
    word_tid         = a_bank ? word_tid1 : word_tid0;
    issue            = b_valid && ({1'b0, rdat_count} + {2'b0, in_flight} <= 3'd2);
    b_free           = !b_valid || (issue && b_beat);
    a_move           = a_valid && !a_first && b_free;
    a_load           = order_waiting && (!a_valid || a_move);
    order_pop        = a_load;
    read             = a_valid && a_first;
    read_bank        = a_bank;
    read_tag         = a_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_first <= 1'b0;
    end else begin
      a_first <= a_load;
      if (a_load) begin
        a_valid <= 1'b1;
      end else if (a_move) begin
        a_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (a_load) begin
      a_tag       <= head_tag;
      a_state     <= head_state;
      a_bank      <= head_bank;
      a_tid_valid <= 1'b0;
    end else if (a_valid && !a_first && !a_tid_valid) begin
      a_tid       <= word_tid;
      a_tid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else if (a_move) begin
      b_valid <= 1'b1;
    end else if (b_free) begin
      b_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (a_move) begin
      b_tag   <= a_tag;
      b_state <= a_state;
      b_tid   <= a_tid_valid ? a_tid : word_tid;
      b_beat  <= 1'b0;
    end else if (issue) begin
      b_beat  <= 1'b1;
    end
  end

  // Read one beat per cycle while the output buffer has room
  // The occupancy and the read in flight together stay within the three
  // entries of the fabric port's output buffer.
  logic [LINE_W-1:0] flight_tag;
  logic [1:0]        flight_state;
  logic [TID_W-1:0]  flight_tid;
  logic              flight_last;

  assign buffer_read = issue;
  assign buffer_line = b_tag;
  assign buffer_beat = b_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 1'b0;
    end else begin
      in_flight <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      flight_tag   <= b_tag;
      flight_state <= b_state;
      flight_tid   <= b_tid;
      flight_last  <= b_beat;
    end
  end

  // Hand the beat to the fabric port
  // A read ended by a link reset, or given an error state by the home, has
  // zero data.
  logic flight_error;

  always_comb begin
    flight_error = (flight_state != STATE_SHARED) && (flight_state != STATE_UNIQUE);
    beat_push    = in_flight;
    beat_data    = flight_error ? '0 : buffer_data;
    beat_tid     = flight_tid;
    beat_resp    = flight_error ? RESP_ERROR : ((flight_state == STATE_UNIQUE) ? RESP_UNIQUE : RESP_SHARED);
    beat_last    = flight_last;
    beat_tag     = flight_tag;
  end

  // Check the order queue
  assert property (@(posedge clk) disable iff (!rst_n) push |-> (order_head != order_tail) || (head_lap == tail_lap) || order_pop);

endmodule
