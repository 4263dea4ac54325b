// Link transmit

module ra_link_tx
  import ra_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Message FIFO
  input  logic              message_valid,
  output logic              message_ready,
  input  logic [SLOT_W-1:0] message_data,

  // Data FIFO
  input  logic              data_valid,
  input  logic              data_pair_valid,
  output logic              data_ready,
  input  logic [FLIT_W-1:0] data_flit,

  // Session and receive credits
  input  logic              session_acked,
  input  logic [2:0]        release_count,
  output logic              session_open,

  // Data pairs whose second flit the PHY has taken, as a Gray count
  output logic [3:0]        pairs_sent_gray,

  // Kept answers whose resent header the PHY has taken
  output logic [3:0]        keep_sent,

  // Link pins
  output logic              lnk_tx_valid,
  input  logic              lnk_tx_ready,
  output logic [FLIT_W-1:0] lnk_tx_flit
);

  localparam int SLOTS = FLIT_W / SLOT_W;

  // A waiting slot flit goes ahead of the next data pair after this many cycles
  localparam logic [2:0] AGE_LIMIT = 3'd7;

  typedef enum logic [1:0] {
    SESSION_START,
    SESSION_WAIT,
    SESSION_GRANT,
    SESSION_OPEN
  } session_state_t;

  session_state_t    state;
  session_state_t    state_next;
  logic [SLOT_W-1:0] staging [SLOTS];
  logic [SLOTS-1:0]  staging_fill;
  logic              control_due;
  logic [6:0]        credit_pending;
  logic [6:0]        credit_next;
  logic [2:0]        slot_age;
  logic              pair_second;
  logic              skid_valid;
  logic [FLIT_W-1:0] skid_flit;

  // Locate the first two free staging slots
  // The fill is a thermometer, so that every slot select is a few gates from a flop.
  logic [SLOTS-1:0] staging_free;
  logic [SLOTS-1:0] second_free;

  always_comb begin
    for (int n = 0; n < SLOTS; n++) begin
      staging_free[n] = !staging_fill[n] && ((n == 0) || staging_fill[(n == 0) ? 0 : n - 1]);
      second_free[n]  = (n != 0) && staging_free[(n == 0) ? 0 : n - 1];
    end
  end

  // Choose the control message
  logic [6:0]        credit_grant;
  logic [SLOT_W-1:0] control_message;

  always_comb begin
    credit_grant    = (credit_pending > 7'd64) ? 7'd64 : credit_pending;
    control_message = '0;
    if (state == SESSION_START) begin
      control_message[SLOT_TYPE_LSB +: 4] = MSG_SESSION_START;
    end else begin
      control_message[SLOT_TYPE_LSB +: 4]             = MSG_CREDIT_RETURN;
      control_message[SLOT_COUNT_LSB +: SLOT_COUNT_W] = credit_grant;
    end
  end

  // Pick the next flit
  // Data pairs go first, except that a full or aged slot flit goes before a new pair.
  // A lone first data flit goes only when no slot flit waits, and its second flit
  // then follows with nothing between them.
  logic can_send;
  logic message_waiting;
  logic slot_waiting;
  logic slot_urgent;
  logic send_first;
  logic send_second;
  logic send_slot;
  logic send_flit_valid;

  always_comb begin
    can_send        = !skid_valid;
    message_waiting = session_open && message_valid;
    slot_waiting    = staging_fill[0] || message_waiting || control_due;
    slot_urgent     = staging_fill[SLOTS-1] || (slot_age == AGE_LIMIT);
    send_second     = session_open && pair_second && data_valid;
    send_first      = session_open && !pair_second &&
                      ((data_pair_valid && !slot_urgent) || (data_valid && !slot_waiting));
    send_slot       = !pair_second && slot_waiting && !send_first;
    send_flit_valid = can_send && (send_first || send_second || send_slot);
  end

  // Assemble the slot flit
  // The control message takes the first free slot and the FIFO head the next, so
  // a message reaches the pins one cycle after its pop and the late head valid
  // selects only its own slot. Slot positions do not depend on the choice of
  // flit, which keeps that choice off the slot multiplexers.
  logic              slot_sent;
  logic              head_joins;
  logic              head_in_flit;
  logic [FLIT_W-1:0] slot_flit;
  logic              control_sent;

  always_comb begin
    slot_sent    = can_send && send_slot;
    head_joins   = message_waiting && !staging_fill[SLOTS-1] && !(control_due && staging_fill[SLOTS-2]);
    head_in_flit = slot_sent && head_joins;
    for (int n = 0; n < SLOTS; n++) begin
      if (staging_fill[n]) begin
        slot_flit[SLOT_W*n +: SLOT_W] = staging[n];
      end else if (control_due && staging_free[n]) begin
        slot_flit[SLOT_W*n +: SLOT_W] = control_message;
      end else if (message_waiting && (control_due ? second_free[n] : staging_free[n])) begin
        slot_flit[SLOT_W*n +: SLOT_W] = message_data;
      end else begin
        slot_flit[SLOT_W*n +: SLOT_W] = '0;
      end
    end
    control_sent = slot_sent && control_due && !staging_fill[SLOTS-1];
  end

  // Pop the FIFOs
  logic message_staged;

  always_comb begin
    data_ready     = can_send && (send_first || send_second);
    message_ready  = session_open && (!staging_fill[SLOTS-1] || slot_sent);
    message_staged = message_valid && message_ready && !head_in_flit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_fill <= '0;
      slot_age     <= '0;
      pair_second  <= 1'b0;
    end else begin
      if (slot_sent) begin
        staging_fill <= {{(SLOTS-1){1'b0}}, message_staged};
      end else if (message_staged) begin
        staging_fill <= {staging_fill[SLOTS-2:0], 1'b1};
      end
      if (slot_sent) begin
        slot_age <= '0;
      end else if (slot_waiting && (slot_age != AGE_LIMIT)) begin
        slot_age <= slot_age + 3'd1;
      end
      if (data_ready) begin
        pair_second <= send_first;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < SLOTS; n++) begin
      if (message_staged && (slot_sent ? (n == 0) : staging_free[n])) begin
        staging[n] <= message_data;
      end
    end
  end

  // Track the session
  always_comb begin
    state_next = state;
    case (state)
      SESSION_START: begin
        if (control_sent) begin
          state_next = SESSION_WAIT;
        end
      end
      SESSION_WAIT: begin
        if (session_acked) begin
          state_next = SESSION_GRANT;
        end
      end
      SESSION_GRANT: begin
        if (control_sent) begin
          state_next = SESSION_OPEN;
        end
      end
      default: begin
        state_next = SESSION_OPEN;
      end
    endcase
  end

  // Count receive-queue credits
  // The session grants the whole queue once, and later returns follow the
  // released slots. The sum saturates because a home that breaks its credit
  // rule could otherwise wrap it.
  logic [7:0] credit_sum;

  always_comb begin
    credit_sum = {1'b0, credit_pending} + {5'b0, release_count};
    if ((state == SESSION_WAIT) && session_acked) begin
      credit_sum = credit_sum + 8'd64;
    end
    if (control_sent && (state != SESSION_START)) begin
      credit_sum = credit_sum - {1'b0, credit_grant};
    end
    credit_next = credit_sum[7] ? '1 : credit_sum[6:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= SESSION_START;
      session_open   <= 1'b0;
      credit_pending <= '0;
      control_due    <= 1'b1;
    end else begin
      state          <= state_next;
      session_open   <= state_next == SESSION_OPEN;
      credit_pending <= credit_next;
      control_due    <= (state_next == SESSION_START) || ((state_next != SESSION_WAIT) && (credit_next != '0));
    end
  end

  // Drive the pins
  // lnk_tx_ready reaches only the load enable of the pin registers and the skid
  // flag, so that a flit offered while the pins are stalled waits in the skid.
  // The valid and skid flags take the ready in their last gate, apart from the
  // enable tree of the 320 flit registers.
  logic [FLIT_W-1:0] send_flit;
  logic              pins_free;
  logic              send_last;
  logic              skid_last;
  logic              pin_last;
  logic [3:0]        pairs_sent;

  always_comb begin
    send_flit = (send_first || send_second) ? data_flit : slot_flit;
    send_last = send_second;
    pins_free = lnk_tx_ready || !lnk_tx_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lnk_tx_valid <= 1'b0;
      skid_valid   <= 1'b0;
    end else begin
      lnk_tx_valid <= skid_valid || send_flit_valid || (lnk_tx_valid && !lnk_tx_ready);
      skid_valid   <= lnk_tx_valid && !lnk_tx_ready && (skid_valid || send_flit_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (pins_free) begin
      lnk_tx_flit <= skid_valid ? skid_flit : send_flit;
      pin_last    <= skid_valid ? skid_last : send_last;
    end
    if (!skid_valid) begin
      skid_flit <= send_flit;
      skid_last <= send_last;
    end
  end

  // Count the pairs that have left
  // The agent keeps a copy of each data answer until this count shows that
  // its second flit was taken at the pins, because a link reset drops what
  // the FIFO, the skid and the pin register still hold.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pairs_sent      <= '0;
      pairs_sent_gray <= '0;
    end else if (lnk_tx_valid && lnk_tx_ready && pin_last) begin
      pairs_sent      <= pairs_sent + 4'd1;
      pairs_sent_gray <= (pairs_sent + 4'd1) ^ ((pairs_sent + 4'd1) >> 1);
    end
  end

  // Report each resent kept answer whose header has left
  // Link receive accepts a kept answer's CopyBackAck only from then on. Tags
  // 124 to 127 are used by kept answers alone, so the tag and the beat
  // identify the header.
  logic keep_header_sent;

  always_comb begin
    keep_header_sent = lnk_tx_valid && lnk_tx_ready && (lnk_tx_flit[HDR_TYPE_LSB +: 4] == MSG_COPY_BACK) &&
                       !lnk_tx_flit[HDR_BEAT_BIT] && (lnk_tx_flit[HDR_TAG_LSB + 2 +: TAG_W - 2] == (TAG_W - 2)'((BUFFER_LINES - 4) >> 2));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keep_sent <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        keep_sent[k] <= keep_header_sent && (lnk_tx_flit[HDR_TAG_LSB +: 2] == 2'(k));
      end
    end
  end

endmodule
