// Copy-back buffer

module ra_copyback_buffer
  import ra_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              test_mode,
  input  logic              live,

  // Data FIFO
  output logic              push_valid,
  input  logic              push_ready,
  output logic [FLIT_W-1:0] push_data,

  // Copy-back in R2, beats from the write-data register
  input  logic              cb_valid,
  input  logic              cb_suppress,
  input  logic [HDR_W-1:0]  cb_header,
  input  logic [LINE_W-1:0] cb_line,
  output logic              cb_taken,
  input  logic [BEAT_W-1:0] wdat_head,
  output logic              wdat_pop,
  output logic              cb1_pending,
  output logic [LINE_W-1:0] cb1_line,

  // SnoopRespData with the L2's beats, kept in a line of their own
  input  logic              fwd_valid,
  input  logic              fwd_suppress,
  input  logic [HDR_W-1:0]  fwd_header,
  input  logic [LINE_W-1:0] fwd_line,
  input  logic [BEAT_W-1:0] srsp_head_data,
  output logic              fwd_taken0,
  output logic              fwd_taken1,

  // SnoopRespData from the buffer
  input  logic              ans_valid,
  input  logic [HDR_W-1:0]  ans_header,
  input  logic [LINE_W-1:0] ans_line,
  output logic              ans_start,
  output logic              ans_done,

  // Resent copy-back from the buffer
  input  logic              rsd_valid,
  input  logic [HDR_W-1:0]  rsd_header,
  input  logic [LINE_W-1:0] rsd_line,
  output logic              rsd_start,
  output logic              rsd_done,

  // Kept answer sent again from the buffer
  input  logic              keep_valid,
  input  logic [HDR_W-1:0]  keep_header,
  input  logic [LINE_W-1:0] keep_line,
  output logic              keep_start,
  output logic              keep_done,

  // A pair's second flit entered the FIFO
  output logic              pair_pushed
);

  localparam int WORDS = BEAT_W / 64;

  // Data flits go in pairs, and nothing enters the FIFO between the two flits
  // of a pair. Beat 0 of a line lives in SRAMs 0 to 3 and beat 1 in SRAMs 4
  // to 7, and each group is used only by the pair that owns the FIFO input, so
  // the SRAM ports need no other arbitration.
  typedef enum logic [2:0] {
    PAIR_IDLE,
    PAIR_CB1,
    PAIR_FWD1,
    PAIR_BUF0,
    PAIR_BUF1
  } pair_state_e;

  pair_state_e       pair_state;
  logic [HDR_W-1:0]  pair_header;
  logic [LINE_W-1:0] pair_line;
  logic              pair_suppress;
  logic [1:0]        pair_source;

  // Buffer pair sources
  localparam logic [1:0] SOURCE_ANSWER = 2'd0;
  localparam logic [1:0] SOURCE_RESEND = 2'd1;
  localparam logic [1:0] SOURCE_KEEP   = 2'd2;

  // Copy-back SRAMs
  // Both groups are written from the write-data register, or from the
  // snoop-response register while an answer with data passes.
  logic              group_enable [2];
  logic              group_write [2];
  logic [LINE_W-1:0] group_address [2];
  logic [BEAT_W-1:0] group_output [2];
  logic [BEAT_W-1:0] group_read [2];
  logic [BEAT_W-1:0] group_data [2];

  for (genvar m = 0; m < 2 * WORDS; m++) begin : g_macro
    localparam int GROUP = m / WORDS;
    localparam int WORD  = m % WORDS;

    ra_sram_128x64 u_line (
      .clk        (clk),
      .enable     (group_enable[GROUP]),
      .write      (group_write[GROUP]),
      .address    (group_address[GROUP]),
      .write_data (group_data[GROUP][64*WORD +: 64]),
      .read_data  (group_output[GROUP][64*WORD +: 64]),
      .scan_en    (scan_en)
    );
  end

  // Hold the read data at zero in test mode, as in the tracker
  assign group_read[0] = test_mode ? '0 : group_output[0];
  assign group_read[1] = test_mode ? '0 : group_output[1];

  // Choose this cycle's flit
  // A buffer read may start while the last flit of another pair is accepted,
  // because that flit never uses SRAMs 0 to 3. It starts ahead of new
  // copy-backs and forwarded answers, so snoop answers and resends are not
  // starved, and costs one cycle without a push when the input is idle.
  logic              buffer_want;
  logic [1:0]        start_source;
  logic              pair_ending;
  logic              buffer_start;
  logic              fwd_go;
  logic              cb_go;
  logic              suppress_now;
  logic              push_want;
  logic              push_ok;
  logic [HDR_W-1:0]  second_header;
  logic [LINE_W-1:0] start_line;
  logic [HDR_W-1:0]  start_header;

  always_comb begin
    buffer_want = ans_valid || rsd_valid || keep_valid;
    if (ans_valid) begin
      start_source = SOURCE_ANSWER;
      start_line   = ans_line;
      start_header = ans_header;
    end else if (rsd_valid) begin
      start_source = SOURCE_RESEND;
      start_line   = rsd_line;
      start_header = rsd_header;
    end else begin
      start_source = SOURCE_KEEP;
      start_line   = keep_line;
      start_header = keep_header;
    end
    second_header = pair_header | (HDR_W'(1) << HDR_BEAT_BIT);
    fwd_go        = (pair_state == PAIR_IDLE) && !buffer_want && fwd_valid;
    cb_go         = (pair_state == PAIR_IDLE) && !buffer_want && !fwd_valid && cb_valid;
    case (pair_state)
      PAIR_IDLE: begin
        push_want    = fwd_go || cb_go;
        suppress_now = !live || (cb_go && cb_suppress) || (fwd_go && fwd_suppress);
        push_data    = fwd_go ? {srsp_head_data, fwd_header} : {wdat_head, cb_header};
      end
      PAIR_CB1: begin
        push_want    = 1'b1;
        suppress_now = pair_suppress || !live;
        push_data    = {wdat_head, second_header};
      end
      PAIR_FWD1: begin
        push_want    = 1'b1;
        suppress_now = pair_suppress || !live;
        push_data    = {srsp_head_data, second_header};
      end
      PAIR_BUF0: begin
        push_want    = 1'b1;
        suppress_now = pair_suppress || !live;
        push_data    = {group_read[0], pair_header};
      end
      default: begin
        push_want    = 1'b1;
        suppress_now = pair_suppress || !live;
        push_data    = {group_read[1], second_header};
      end
    endcase
    push_valid   = push_want && !suppress_now;
    push_ok      = push_want && (push_ready || suppress_now);
    pair_ending  = push_ok && ((pair_state == PAIR_CB1) || (pair_state == PAIR_FWD1) || (pair_state == PAIR_BUF1));
    buffer_start = buffer_want && ((pair_state == PAIR_IDLE) || pair_ending);
  end

  // Report progress to the sources
  always_comb begin
    cb_taken    = cb_go && push_ok;
    wdat_pop    = cb_taken || ((pair_state == PAIR_CB1) && push_ok);
    fwd_taken0  = fwd_go && push_ok;
    fwd_taken1  = (pair_state == PAIR_FWD1) && push_ok;
    ans_start   = buffer_start && (start_source == SOURCE_ANSWER);
    rsd_start   = buffer_start && (start_source == SOURCE_RESEND);
    keep_start  = buffer_start && (start_source == SOURCE_KEEP);
    ans_done    = (pair_state == PAIR_BUF1) && push_ok && (pair_source == SOURCE_ANSWER);
    rsd_done    = (pair_state == PAIR_BUF1) && push_ok && (pair_source == SOURCE_RESEND);
    keep_done   = (pair_state == PAIR_BUF1) && push_ok && (pair_source == SOURCE_KEEP);
    pair_pushed = pair_ending && push_valid && push_ready;
    cb1_pending = pair_state == PAIR_CB1;
    cb1_line    = pair_line;
  end

  // Drive the SRAM groups
  // Group 0 is written with the first flit of a copy-back or of an answer
  // with the L2's data, and read to start a buffer pair. Group 1 is written
  // with the second flit and read once beat 0 of a buffer pair is accepted.
  // A beat that the FIFO did not accept is read again, since read data is
  // valid for one cycle only.
  always_comb begin
    group_data[0]    = fwd_valid ? srsp_head_data : wdat_head;
    group_data[1]    = (pair_state == PAIR_FWD1) ? srsp_head_data : wdat_head;
    group_write[0]   = cb_go || fwd_go;
    group_write[1]   = (pair_state == PAIR_CB1) || (pair_state == PAIR_FWD1);
    group_enable[0]  = group_write[0] || buffer_start || ((pair_state == PAIR_BUF0) && !push_ok);
    group_enable[1]  = group_write[1] || ((pair_state == PAIR_BUF0) && push_ok) || ((pair_state == PAIR_BUF1) && !push_ok);
    if (cb_go) begin
      group_address[0] = cb_line;
    end else if (fwd_go) begin
      group_address[0] = fwd_line;
    end else if (buffer_start) begin
      group_address[0] = start_line;
    end else begin
      group_address[0] = pair_line;
    end
    group_address[1] = pair_line;
  end

  // Step through the pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_state <= PAIR_IDLE;
    end else if (buffer_start) begin
      pair_state <= PAIR_BUF0;
    end else begin
      case (pair_state)
        PAIR_IDLE: begin
          if (fwd_go && push_ok) begin
            pair_state <= PAIR_FWD1;
          end else if (cb_go && push_ok) begin
            pair_state <= PAIR_CB1;
          end
        end
        PAIR_BUF0: begin
          if (push_ok) begin
            pair_state <= PAIR_BUF1;
          end
        end
        default: begin
          if (push_ok) begin
            pair_state <= PAIR_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_start) begin
      pair_header   <= start_header;
      pair_line     <= start_line;
      pair_source   <= start_source;
      pair_suppress <= !live;
    end else if ((pair_state == PAIR_IDLE) && push_ok) begin
      pair_header   <= fwd_go ? fwd_header : cb_header;
      pair_line     <= fwd_go ? fwd_line : cb_line;
      pair_suppress <= suppress_now;
    end else if ((pair_state == PAIR_BUF0) && push_ok) begin
      pair_suppress <= suppress_now;
    end
  end

  // Check the SRAM use
  assert property (@(posedge clk) disable iff (!rst_n) !(cb_go && buffer_start));
  assert property (@(posedge clk) disable iff (!rst_n) (pair_state == PAIR_CB1) |-> !buffer_start || push_ok);

endmodule
