// Link receive

module ra_link_rx
  import ra_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Link pins
  input  logic                   lnk_rx_valid,
  input  logic [FLIT_W-1:0]      lnk_rx_flit,

  // Session
  output logic                   session_acked,

  // Receive queue
  output logic [3:0]             queue_valid,
  output logic [3:0][QMSG_W-1:0] queue_data,

  // Read-data buffer
  output logic                   buffer_write,
  output logic [LINE_W-1:0]      buffer_line,
  output logic                   buffer_beat,
  output logic [BEAT_W-1:0]      buffer_data,

  // Error counts
  output logic [2:0]             home_errors,
  output logic                   link_error,

  // ReadData beat 0 arrivals, one toggle for each line
  output logic [BUFFER_LINES-1:0] beat0_toggle,

  // Kept answers: resent headers from link transmit, queue drops, and one
  // level for each line that rises with the line's CopyBackAck
  input  logic [3:0]             keep_sent,
  input  logic                   queue_dropped,
  output logic [3:0]             keep_ack_level
);

  localparam int SLOTS = FLIT_W / SLOT_W;

  // Register the pins
  logic              flit_valid;
  logic [FLIT_W-1:0] flit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= lnk_rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    flit <= lnk_rx_flit;
  end

  // Decode message types
  logic [3:0]       slot_type [SLOTS];
  logic             data_flit;
  logic             slot_flit;
  logic [SLOTS-1:0] slot_unknown;
  logic [SLOTS-1:0] slot_empty;
  logic [SLOTS-1:0] slot_ack;
  logic [SLOTS-1:0] slot_queued;
  logic             flit_unknown;

  always_comb begin
    for (int n = 0; n < SLOTS; n++) begin
      slot_type[n]    = flit[SLOT_W*n +: 4];
      slot_unknown[n] = slot_type[n] > MSG_SESSION_ACK;
      slot_empty[n]   = slot_type[n] == MSG_NONE;
      slot_ack[n]     = slot_type[n] == MSG_SESSION_ACK;
      slot_queued[n]  = (slot_type[n] == MSG_COPY_BACK_ACK) || (slot_type[n] == MSG_SNOOP);
    end
    data_flit    = flit_valid && is_data_type(slot_type[0]);
    slot_flit    = flit_valid && !is_data_type(slot_type[0]);
    flit_unknown = slot_flit && (|slot_unknown);
  end

  // Sort slot messages
  // Until SessionAck every other message is unexpected. A slot of unknown
  // type is dropped alone and counted once per flit by link_error, so the
  // messages beside it still reach the queue.
  logic [SLOTS-1:0] slot_push;
  logic [SLOTS-1:0] slot_error;
  logic             ack_taken;

  always_comb begin
    for (int n = 0; n < SLOTS; n++) begin
      slot_push[n]  = slot_flit && session_acked && slot_queued[n];
      slot_error[n] = slot_flit && !slot_empty[n] && !slot_unknown[n] && (session_acked ? !slot_queued[n] : !slot_ack[n]);
    end
    ack_taken = slot_flit && !session_acked && (|slot_ack);
  end

  // Check ReadData beat order per line
  logic [BUFFER_LINES-1:0] beat_pending;
  logic [TAG_W-1:0]        read_tag;
  logic [LINE_W-1:0]       read_line;
  logic                    read_beat;
  logic [1:0]              read_state;
  logic                    read_data;
  logic                    read_in_order;
  logic                    read_taken;
  logic                    data_error;

  always_comb begin
    read_tag      = flit[HDR_TAG_LSB +: TAG_W];
    read_line     = read_tag[LINE_W-1:0];
    read_beat     = flit[HDR_BEAT_BIT];
    read_state    = flit[HDR_STATE_LSB +: 2];
    read_data     = data_flit && session_acked && (slot_type[0] == MSG_READ_DATA);
    read_in_order = (read_tag[TAG_W-1:LINE_W] == '0) && (read_beat == beat_pending[read_line]);
    read_taken    = read_data && read_in_order;
    data_error    = data_flit && !read_taken;
  end

  // Update the beat order for every ReadData
  // A beat out of order writes the value that the line already holds, so the
  // update needs no look-up of the pending bit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_pending <= '0;
    end else if (read_data && (read_tag[TAG_W-1:LINE_W] == '0)) begin
      beat_pending[read_line] <= !read_beat;
    end
  end

  // Toggle a line's bit with each beat 0 taken
  // Beat 0 enters no queue, so the agent compares these toggles with the
  // read-dones that it has taken to see a read between its two beats.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat0_toggle <= '0;
    end else if (read_taken && !read_beat) begin
      beat0_toggle[read_line] <= !beat0_toggle[read_line];
    end
  end

  // Accept the CopyBackAck of each resent kept answer once
  // A kept answer waits from the edge on which its resent header left link
  // transmit. The first CopyBackAck of its tag after that edge is marked
  // applied in its queue word and raises the line's level for the agent,
  // which releases the line whatever stands ahead of the message in the
  // queue. The level waits two cycles for the queue's overflow flag, so a
  // message that the queue drops raises nothing, and the line then waits for
  // the next link reset. Any other CopyBackAck with tag 124 to 127, a later
  // one after a drop included, stays unmarked, and the agent counts it as a
  // home error.
  localparam int KEEPS     = 4;
  localparam int KEEP_BASE = BUFFER_LINES - KEEPS;

  logic [KEEPS-1:0] keep_waiting;
  logic [KEEPS-1:0] keep_claim;
  logic [KEEPS-1:0] keep_claimed;
  logic [KEEPS-1:0] keep_queued;
  logic [SLOTS-1:0] slot_applied;

  always_comb begin
    keep_claim = '0;
    for (int n = 0; n < SLOTS; n++) begin
      slot_applied[n] = 1'b0;
      for (int k = 0; k < KEEPS; k++) begin
        if (slot_push[n] && (slot_type[n] == MSG_COPY_BACK_ACK) &&
            (flit[SLOT_W*n + SLOT_TAG_LSB +: TAG_W] == TAG_W'(KEEP_BASE + k)) &&
            keep_waiting[k] && !keep_claim[k] && !keep_claimed[k] && !keep_queued[k]) begin
          slot_applied[n] = 1'b1;
          keep_claim[k]   = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keep_waiting   <= '0;
      keep_claimed   <= '0;
      keep_queued    <= '0;
      keep_ack_level <= '0;
    end else begin
      keep_claimed <= keep_claim;
      keep_queued  <= keep_claimed;
      for (int k = 0; k < KEEPS; k++) begin
        if (keep_sent[k]) begin
          keep_waiting[k]   <= 1'b1;
          keep_ack_level[k] <= 1'b0;
        end else if (keep_queued[k] && !queue_dropped) begin
          keep_waiting[k]   <= 1'b0;
          keep_ack_level[k] <= 1'b1;
        end else if (keep_queued[k]) begin
          keep_waiting[k] <= 1'b0;
        end
      end
    end
  end

  // Build queue words
  logic [QMSG_W-1:0] read_done;
  logic [QMSG_W-1:0] slot_word [SLOTS];

  always_comb begin
    read_done                                = '0;
    read_done[QMSG_TYPE_LSB +: 4]            = MSG_READ_DATA;
    read_done[QMSG_TAG_LSB +: TAG_W]         = read_tag;
    read_done[QMSG_KIND_LSB +: 2]            = read_state;
    for (int n = 0; n < SLOTS; n++) begin
      slot_word[n] = {4'b0, flit[SLOT_W*n +: QMSG_W-4]};
      if (slot_type[n] == MSG_COPY_BACK_ACK) begin
        slot_word[n][QMSG_APPLIED_BIT] = slot_applied[n];
      end
    end
  end

  // Count errors
  logic [2:0] error_total;

  always_comb begin
    error_total = {2'b0, data_error};
    for (int n = 0; n < SLOTS; n++) begin
      error_total = error_total + {2'b0, slot_error[n]};
    end
  end

  // Register the outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      session_acked <= 1'b0;
      queue_valid   <= '0;
      buffer_write  <= 1'b0;
      home_errors   <= '0;
      link_error    <= 1'b0;
    end else begin
      if (ack_taken) begin
        session_acked <= 1'b1;
      end
      queue_valid[0] <= slot_push[0] || (read_taken && read_beat);
      queue_valid[1] <= slot_push[1];
      queue_valid[2] <= slot_push[2];
      queue_valid[3] <= slot_push[3];
      buffer_write   <= read_taken;
      home_errors    <= error_total;
      link_error     <= flit_unknown;
    end
  end

  always_ff @(posedge clk) begin
    queue_data[0] <= data_flit ? read_done : slot_word[0];
    queue_data[1] <= slot_word[1];
    queue_data[2] <= slot_word[2];
    queue_data[3] <= slot_word[3];
    buffer_line   <= read_line;
    buffer_beat   <= read_beat;
    buffer_data   <= flit[FLIT_W-1:HDR_W];
  end

endmodule
