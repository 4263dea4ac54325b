// Link receive path unit test

`timescale 1ps/1ps

module tb_link_rx;
  import ra_pkg::*;

  // Clocks
  int   link_half  = 357;
  int   agent_half = 476;
  logic link_clk   = 1'b0;
  logic agent_clk  = 1'b0;

  always #(link_half) link_clk = !link_clk;

  initial begin
    #($urandom_range(900, 10));
    forever #(agent_half) agent_clk = !agent_clk;
  end

  // Receive path
  logic                   link_rst_n;
  logic                   agent_rst_n;
  logic                   lnk_rx_valid;
  logic [FLIT_W-1:0]      lnk_rx_flit;
  logic                   session_acked;
  logic [3:0]             queue_valid;
  logic [3:0][QMSG_W-1:0] queue_data;
  logic                   buffer_write;
  logic [LINE_W-1:0]      buffer_line;
  logic                   buffer_beat;
  logic [BEAT_W-1:0]      buffer_data;
  logic [2:0]             home_errors;
  logic                   link_error;
  logic                   push_overflow;
  logic [2:0]             release_count;
  logic [1:0]             head_valid;
  logic [1:0][QMSG_W-1:0] head_data;
  logic [1:0]             pop_count;
  logic                   read_enable;
  logic [LINE_W-1:0]      read_line;
  logic                   read_beat;
  logic [BEAT_W-1:0]      read_data;
  logic [3:0]             keep_sent;
  logic [3:0]             keep_ack_level;

  ra_link_rx u_rx (
    .clk           (link_clk),
    .rst_n         (link_rst_n),
    .lnk_rx_valid  (lnk_rx_valid),
    .lnk_rx_flit   (lnk_rx_flit),
    .session_acked (session_acked),
    .queue_valid   (queue_valid),
    .queue_data    (queue_data),
    .buffer_write  (buffer_write),
    .buffer_line   (buffer_line),
    .buffer_beat   (buffer_beat),
    .buffer_data   (buffer_data),
    .home_errors   (home_errors),
    .link_error    (link_error),
    .beat0_toggle  (beat0_toggle),
    .keep_sent     (keep_sent),
    .queue_dropped (push_overflow),
    .keep_ack_level (keep_ack_level)
  );

  // Check that each beat 0 written flips its line's toggle, and nothing else
  logic [BUFFER_LINES-1:0] beat0_toggle;
  logic [BUFFER_LINES-1:0] beat0_expected;

  always @(posedge link_clk) begin
    if (!link_rst_n) begin
      beat0_expected = '0;
    end else begin
      if (buffer_write && !buffer_beat) begin
        beat0_expected[buffer_line] = !beat0_expected[buffer_line];
      end
      if (beat0_toggle !== beat0_expected) begin
        error("beat 0 toggles differ from the beat 0 writes");
      end
    end
  end

  ra_rx_queue u_queue (
    .push_clk      (link_clk),
    .push_rst_n    (link_rst_n),
    .push_valid    (queue_valid),
    .push_data     (queue_data),
    .push_overflow (push_overflow),
    .release_count (release_count),
    .pop_clk       (agent_clk),
    .pop_rst_n     (agent_rst_n),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .pop_count     (pop_count)
  );

  ra_read_buffer u_buffer (
    .write_clk    (link_clk),
    .write_enable (buffer_write),
    .write_line   (buffer_line),
    .write_beat   (buffer_beat),
    .write_data   (buffer_data),
    .read_clk     (agent_clk),
    .read_enable  (read_enable),
    .read_line    (read_line),
    .read_beat    (read_beat),
    .read_data    (read_data)
  );

  // Stop a run that hangs
  initial begin
    #(400_000_000);
    $fatal(1, "tb_link_rx: watchdog after 400 us");
  end

  // Results
  int passed;
  int failed;
  int phase_errors;

  task automatic error(input string text);
    phase_errors++;
    if (phase_errors <= 5) begin
      $display("  error at %0t ps: %s", $time, text);
    end
  endtask

  task automatic finish_phase(input string name);
    if (phase_errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, phase_errors);
    end
    phase_errors = 0;
  endtask

  // Flit builders
  function automatic logic [SLOT_W-1:0] slot_message(input logic [3:0] kind);
    logic [SLOT_W-1:0] slot;
    slot = {$urandom, $urandom, $urandom};
    slot[SLOT_TYPE_LSB +: 4] = kind;
    return slot;
  endfunction

  // Bit 12 of a CopyBackAck's word no longer copies the slot. Link receive
  // puts its applied mark there, since the message leaves the bit unused,
  // and the agent side sets the expected mark when it compares the word.
  function automatic logic [QMSG_W-1:0] queue_word(input logic [SLOT_W-1:0] slot);
    logic [QMSG_W-1:0] word;
    word = {4'b0, slot[QMSG_W-5:0]};
    if (slot[SLOT_TYPE_LSB +: 4] == MSG_COPY_BACK_ACK) begin
      word[QMSG_APPLIED_BIT] = 1'b0;
    end
    return word;
  endfunction

  function automatic logic [SLOT_W-1:0] keep_ack_slot(input int keep);
    logic [SLOT_W-1:0] slot;
    slot = slot_message(MSG_COPY_BACK_ACK);
    slot[SLOT_TAG_LSB +: TAG_W] = TAG_W'(KEEP_BASE + keep);
    return slot;
  endfunction

  function automatic logic [FLIT_W-1:0] read_data_flit(input logic [TAG_W-1:0] tag, input logic beat,
                                                       input logic [1:0] state, input logic [BEAT_W-1:0] data);
    logic [FLIT_W-1:0] flit;
    flit = '0;
    flit[HDR_TYPE_LSB +: 4]    = MSG_READ_DATA;
    flit[HDR_BEAT_BIT]         = beat;
    flit[HDR_TAG_LSB +: TAG_W] = tag;
    flit[HDR_STATE_LSB +: 2]   = state;
    flit[FLIT_W-1:HDR_W]       = data;
    return flit;
  endfunction

  function automatic logic [QMSG_W-1:0] read_done_word(input logic [TAG_W-1:0] tag, input logic [1:0] state);
    logic [QMSG_W-1:0] word;
    word = '0;
    word[QMSG_TYPE_LSB +: 4]    = MSG_READ_DATA;
    word[QMSG_TAG_LSB +: TAG_W] = tag;
    word[QMSG_KIND_LSB +: 2]    = state;
    return word;
  endfunction

  function automatic logic [BEAT_W-1:0] random_beat();
    logic [BEAT_W-1:0] beat;
    for (int word = 0; word < BEAT_W / 32; word++) begin
      beat[32*word +: 32] = $urandom;
    end
    return beat;
  endfunction

  // Home model state
  logic [FLIT_W-1:0] flit_todo [$];
  logic [QMSG_W-1:0] expected [$];
  logic [BEAT_W-1:0] line_data [BUFFER_LINES][2];
  logic [1:0]        line_state [BUFFER_LINES];
  int                line_phase [BUFFER_LINES];
  int                credits;
  int                home_error_total;
  int                link_error_total;
  int                pushes_seen;
  bit                traffic_on;
  bit                overflow_allowed;
  bit                popping = 1'b1;
  int                keep_percent;

  // Kept answers: link transmit's header reports and the expected marks
  // A kept answer waits from the edge that samples its keep_sent bit. The
  // first CopyBackAck of its tag sampled at lnk_rx from that edge on is
  // marked applied, and its level rises 3 link cycles after the sampling
  // edge, unless the queue dropped the flit. A new report lowers the level.
  localparam int KEEP_BASE = BUFFER_LINES - 4;

  logic [3:0] keep_next = '0;
  logic [3:0] keep_waiting;
  logic [3:0] level_expected;
  int         level_rise [4];
  int         link_cycle;
  bit         applied_marks [$];
  int         keep_applied;
  int         keep_refused;
  int         keep_rise_delay;
  int         overflows;

  always @(posedge link_clk) begin
    logic              sampled_valid;
    logic [FLIT_W-1:0] sampled_flit;
    sampled_valid = lnk_rx_valid;
    sampled_flit  = lnk_rx_flit;
    link_cycle++;
    if (!link_rst_n) begin
      keep_waiting   = '0;
      level_expected = '0;
      level_rise     = '{-1, -1, -1, -1};
      applied_marks.delete();
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (level_rise[k] == link_cycle) begin
          level_expected[k] = level_expected[k] || !push_overflow;
          level_rise[k]     = -1;
        end
        if (keep_sent[k]) begin
          keep_waiting[k]   = 1'b1;
          level_expected[k] = 1'b0;
          level_rise[k]     = -1;
        end
      end
      if (push_overflow) begin
        overflows++;
      end
      #1;
      if (sampled_valid && session_acked && !is_data_type(sampled_flit[3:0])) begin
        for (int n = 0; n < 4; n++) begin
          logic [SLOT_W-1:0] slot;
          int                keep;
          bit                mark;
          slot = sampled_flit[SLOT_W*n +: SLOT_W];
          keep = int'(slot[SLOT_TAG_LSB +: TAG_W]) - KEEP_BASE;
          mark = 1'b0;
          if (slot[SLOT_TYPE_LSB +: 4] == MSG_COPY_BACK_ACK) begin
            if ((keep >= 0) && (keep < 4)) begin
              if (keep_waiting[keep]) begin
                mark               = 1'b1;
                keep_waiting[keep] = 1'b0;
                level_rise[keep]   = link_cycle + 3;
                keep_applied++;
              end else begin
                keep_refused++;
              end
            end
            applied_marks.push_back(mark);
          end
        end
      end

      // Report a random resend while no acknowledgement of its line is on its
      // way to the level, as a kept answer is resent at most once a session
      if (traffic_on && (keep_percent != 0) && ($urandom_range(59, 0) == 0)) begin
        int keep;
        keep = $urandom_range(3, 0);
        if (level_rise[keep] < 0) begin
          keep_next[keep] = 1'b1;
        end
      end
    end
  end

  always @(negedge link_clk) begin
    keep_sent <= keep_next;
    keep_next = '0;
    if (link_rst_n && (keep_ack_level !== level_expected)) begin
      error($sformatf("keep_ack_level %b, expected %b", keep_ack_level, level_expected));
    end
  end

  // Send flits from the list, one per link cycle
  always @(negedge link_clk) begin
    if (flit_todo.size() != 0) begin
      lnk_rx_valid <= 1'b1;
      lnk_rx_flit  <= flit_todo.pop_front();
    end else begin
      lnk_rx_valid <= 1'b0;
      lnk_rx_flit  <= {FLIT_W{1'bx}};
    end
  end

  always @(posedge link_clk) begin
    if (link_rst_n) begin
      home_error_total += int'(home_errors);
      link_error_total += int'(link_error);
      credits          += int'(release_count);
      pushes_seen      += int'(queue_valid[0]) + int'(queue_valid[1]) + int'(queue_valid[2]) + int'(queue_valid[3]);
      if (push_overflow && !overflow_allowed) begin
        error("queue overflow");
      end
    end
  end

  // Random traffic from the home within its credits
  always @(negedge link_clk) begin
    int choice;
    int line;
    if (traffic_on && flit_todo.size() == 0) begin
      choice = $urandom_range(9, 0);
      if (choice < 4 && credits >= 4) begin
        logic [FLIT_W-1:0] flit;
        flit = '0;
        for (int n = 0; n < 4; n++) begin
          int pick;
          pick = $urandom_range(2, 0);
          if (pick == 1 && $urandom_range(99, 0) < keep_percent) begin
            flit[SLOT_W*n +: SLOT_W] = keep_ack_slot($urandom_range(3, 0));
            expected.push_back(queue_word(flit[SLOT_W*n +: SLOT_W]));
            credits--;
          end else if (pick != 0) begin
            flit[SLOT_W*n +: SLOT_W] = slot_message(pick == 1 ? MSG_COPY_BACK_ACK : MSG_SNOOP);
            expected.push_back(queue_word(flit[SLOT_W*n +: SLOT_W]));
            credits--;
          end
        end
        flit_todo.push_back(flit);
      end else if (choice < 8) begin
        line = $urandom_range(BUFFER_LINES - 1, 0);
        if (line_phase[line] == 0) begin
          line_data[line][0] = random_beat();
          line_data[line][1] = random_beat();
          line_state[line]   = 2'($urandom_range(2, 0));
          flit_todo.push_back(read_data_flit(8'(line), 1'b0, line_state[line], line_data[line][0]));
          line_phase[line] = 1;
        end else if (line_phase[line] == 1 && credits >= 1) begin
          flit_todo.push_back(read_data_flit(8'(line), 1'b1, line_state[line], line_data[line][1]));
          expected.push_back(read_done_word(8'(line), line_state[line]));
          credits--;
          line_phase[line] = 2;
        end
      end
    end
  end

  // Agent side: pop at full rate, read each line after its read-done
  int lines_checked;
  int reads_left;
  int read_line_pending;
  int read_beat_pending;
  bit check_read;

  always @(negedge agent_clk) begin
    int visible;
    int take;
    pop_count   <= 2'd0;
    read_enable <= 1'b0;
    if (agent_rst_n) begin
      if (check_read) begin
        if (read_data !== line_data[read_line_pending][read_beat_pending]) begin
          error($sformatf("line %0d beat %0d read back wrong", read_line_pending, read_beat_pending));
        end
        check_read = 0;
        if (read_beat_pending == 1) begin
          line_phase[read_line_pending] = 0;
          lines_checked++;
        end
      end
      if (reads_left > 0) begin
        read_enable       <= 1'b1;
        read_line         <= 7'(read_line_pending);
        read_beat         <= reads_left == 2 ? 1'b0 : 1'b1;
        read_beat_pending = reads_left == 2 ? 0 : 1;
        reads_left--;
        check_read = 1;
      end else begin
        visible = !popping ? 0 : head_valid[1] ? 2 : (head_valid[0] ? 1 : 0);
        take = 0;
        for (int k = 0; k < visible; k++) begin
          if (take == k && reads_left == 0) begin
            if (expected.size() == 0) begin
              error($sformatf("queue word %h never sent", head_data[k]));
            end else begin
              if (expected[0][QMSG_TYPE_LSB +: 4] == MSG_COPY_BACK_ACK) begin
                if (applied_marks.size() == 0) begin
                  error("CopyBackAck in the queue that link receive never took");
                end else begin
                  expected[0][QMSG_APPLIED_BIT] = applied_marks.pop_front();
                end
              end
              if (head_data[k] !== expected[0]) begin
                error($sformatf("queue word %h, expected %h", head_data[k], expected[0]));
              end
              void'(expected.pop_front());
            end
            take++;
            if (head_data[k][3:0] == MSG_READ_DATA) begin
              read_line_pending = int'(head_data[k][QMSG_TAG_LSB +: LINE_W]);
              reads_left        = 2;
            end
          end
        end
        pop_count <= 2'(take);
      end
    end
  end

  // Phase helpers
  task automatic reset_all();
    traffic_on  = 0;
    link_rst_n  = 1'b0;
    agent_rst_n = 1'b0;
    #(40000);
    flit_todo.delete();
    expected.delete();
    for (int line = 0; line < BUFFER_LINES; line++) begin
      line_phase[line] = 0;
    end
    credits          = 0;
    keep_next        = '0;
    keep_applied     = 0;
    keep_refused     = 0;
    overflows        = 0;
    overflow_allowed = 0;
    popping          = 1;
    home_error_total = 0;
    link_error_total = 0;
    pushes_seen      = 0;
    reads_left       = 0;
    check_read       = 0;
    lines_checked    = 0;
    @(posedge link_clk);
    link_rst_n = 1'b1;
    @(posedge agent_clk);
    agent_rst_n = 1'b1;
    repeat (4) @(posedge link_clk);
  endtask

  task automatic send(input logic [FLIT_W-1:0] flit);
    flit_todo.push_back(flit);
    wait (flit_todo.size() == 0);
    repeat (6) @(posedge link_clk);
  endtask

  task automatic expect_counts(input string what, input int home, input int link, input int pushes);
    if (home_error_total != home || link_error_total != link || pushes_seen != pushes) begin
      error($sformatf("%s: home errors %0d, link errors %0d, pushes %0d; expected %0d, %0d, %0d",
                      what, home_error_total, link_error_total, pushes_seen, home, link, pushes));
    end
  endtask

  // Report resends from link transmit and let the report settle
  task automatic report_resend(input logic [3:0] keeps);
    @(posedge link_clk);
    #1;
    keep_next = keeps;
    repeat (3) @(posedge link_clk);
  endtask

  // Send one flit and measure when the first level rises after its sampling edge
  task automatic send_timed(input logic [FLIT_W-1:0] flit);
    logic [3:0] levels_before;
    int         sampled;
    levels_before = keep_ack_level;
    @(posedge link_clk);
    #1;
    flit_todo.push_back(flit);
    @(posedge link_clk);
    #1;
    sampled = link_cycle;
    keep_rise_delay = -1;
    for (int n = 0; n < 10; n++) begin
      @(posedge link_clk);
      #2;
      if ((keep_rise_delay < 0) && ((keep_ack_level & ~levels_before) != 0)) begin
        keep_rise_delay = link_cycle - sampled;
      end
    end
  endtask

  logic [FLIT_W-1:0] flit;
  logic [BEAT_W-1:0] beat;
  int                write_before;
  int                refused_before;

  initial begin
    passed       = 0;
    failed       = 0;
    phase_errors = 0;
    lnk_rx_valid = 1'b0;
    pop_count    = '0;
    read_enable  = 1'b0;

    // Before SessionAck
    $display("flits before SessionAck");
    reset_all();
    flit = '0;
    flit[SLOT_W*0 +: SLOT_W] = slot_message(MSG_COPY_BACK_ACK);
    send(flit);
    expect_counts("CopyBackAck before the ack", 1, 0, 0);
    flit = '0;
    flit[SLOT_W*1 +: SLOT_W] = slot_message(MSG_SNOOP);
    flit[SLOT_W*3 +: SLOT_W] = slot_message(MSG_SNOOP);
    send(flit);
    expect_counts("two Snoops before the ack", 3, 0, 0);
    send(read_data_flit(8'd5, 1'b0, 2'd0, random_beat()));
    expect_counts("ReadData before the ack", 4, 0, 0);
    if (buffer_write) begin
      error("buffer written before the ack");
    end
    flit = '0;
    flit[SLOT_W*2 +: SLOT_W] = slot_message(4'h9);
    send(flit);
    expect_counts("unknown type", 4, 1, 0);
    if (session_acked) begin
      error("session acked without SessionAck");
    end
    flit = '0;
    flit[SLOT_W*1 +: SLOT_W] = slot_message(MSG_SESSION_ACK);
    send(flit);
    if (!session_acked) begin
      error("SessionAck not taken");
    end
    expect_counts("SessionAck", 4, 1, 0);
    repeat (20) @(posedge agent_clk);
    if (head_valid != 2'b00) begin
      error("queue not empty after dropped flits");
    end
    finish_phase("everything but SessionAck dropped and counted before the ack");

    // After SessionAck: what is not allowed
    $display("unexpected messages after SessionAck");
    credits = RXQ_DEPTH;
    flit = '0;
    flit[SLOT_W*0 +: SLOT_W] = slot_message(MSG_SESSION_ACK);
    flit[SLOT_W*2 +: SLOT_W] = slot_message(MSG_COPY_BACK_ACK);
    expected.push_back(queue_word(flit[SLOT_W*2 +: SLOT_W]));
    send(flit);
    expect_counts("second SessionAck beside a CopyBackAck", 5, 1, 1);
    flit = '0;
    for (int n = 0; n < 4; n++) begin
      flit[SLOT_W*n +: SLOT_W] = slot_message(4'(n + 1));
    end
    send(flit);
    expect_counts("four types toward the home", 9, 1, 1);
    flit = '0;
    flit[SLOT_W*0 +: SLOT_W] = slot_message(MSG_SESSION_START);
    send(flit);
    expect_counts("SessionStart", 10, 1, 1);
    flit = read_data_flit(8'd9, 1'b0, 2'd0, random_beat());
    flit[3:0] = MSG_COPY_BACK;
    send(flit);
    flit[3:0] = MSG_SNOOP_RESP_DATA;
    send(flit);
    expect_counts("CopyBack and SnoopRespData", 12, 1, 1);
    flit = '0;
    flit[SLOT_W*0 +: SLOT_W] = slot_message(MSG_SNOOP);
    flit[SLOT_W*3 +: SLOT_W] = slot_message(4'hD);
    expected.push_back(queue_word(flit[SLOT_W*0 +: SLOT_W]));
    send(flit);
    expect_counts("unknown type beside a Snoop", 12, 2, 2);
    send(read_data_flit(8'd17, 1'b1, 2'd1, random_beat()));
    expect_counts("ReadData beat 1 without beat 0", 13, 2, 2);
    line_data[17][0] = random_beat();
    line_data[17][1] = random_beat();
    line_state[17]   = 2'd1;
    send(read_data_flit(8'd17, 1'b0, 2'd1, line_data[17][0]));
    send(read_data_flit(8'd17, 1'b0, 2'd1, random_beat()));
    expect_counts("ReadData beat 0 twice", 14, 2, 2);
    send(read_data_flit(8'd200, 1'b0, 2'd1, random_beat()));
    expect_counts("ReadData tag over 127", 15, 2, 2);
    expected.push_back(read_done_word(8'd17, 2'd1));
    line_phase[17] = 2;
    send(read_data_flit(8'd17, 1'b1, 2'd1, line_data[17][1]));
    expect_counts("ReadData beat 1 after beat 0", 15, 2, 3);
    repeat (40) @(posedge agent_clk);
    if (expected.size() != 0) begin
      error($sformatf("%0d queue words not seen", expected.size()));
    end
    if (lines_checked != 1) begin
      error("line 17 not read back");
    end
    finish_phase("toward-home, unknown and out-of-order messages dropped and counted");

    // Latency to the queue write
    $display("latency from the lnk_rx sample to the queue write");
    repeat (20) @(posedge link_clk);
    write_before = int'(u_queue.write_turn);
    flit = '0;
    flit[SLOT_W*0 +: SLOT_W] = slot_message(MSG_SNOOP);
    expected.push_back(queue_word(flit[SLOT_W*0 +: SLOT_W]));
    @(posedge link_clk);
    #1;
    flit_todo.push_back(flit);
    @(posedge link_clk);
    #1;
    if (!u_rx.flit_valid) begin
      error("flit not in the pin register after its sampling edge");
    end
    @(posedge link_clk);
    #1;
    if (int'(u_queue.write_turn) != write_before) begin
      error("queue written one cycle after the sample");
    end
    @(posedge link_clk);
    #1;
    if (int'(u_queue.write_turn) != ((write_before << 1) % 15)) begin
      error("queue not written two cycles after the sample");
    end
    repeat (20) @(posedge agent_clk);
    if (expected.size() != 0) begin
      error("snoop not popped");
    end
    finish_phase("queue written 2 link cycles after the sampling edge");

    // Kept answers' acknowledgements
    $display("CopyBackAcks of kept answers");
    reset_all();
    send({{(FLIT_W-4){1'b0}}, MSG_SESSION_ACK});
    credits = RXQ_DEPTH;

    // Before its resend is reported an acknowledgement applies nothing
    flit = '0;
    flit[SLOT_W*0 +: SLOT_W] = keep_ack_slot(0);
    expected.push_back(queue_word(flit[SLOT_W*0 +: SLOT_W]));
    send(flit);
    if (keep_applied != 0 || keep_ack_level != 4'b0000) begin
      error("acknowledgement applied before the resend was reported");
    end

    // The first of two in one flit applies, the second and another tag do not
    report_resend(4'b0001);
    flit = '0;
    flit[SLOT_W*1 +: SLOT_W] = keep_ack_slot(0);
    flit[SLOT_W*2 +: SLOT_W] = keep_ack_slot(1);
    flit[SLOT_W*3 +: SLOT_W] = keep_ack_slot(0);
    for (int n = 1; n < 4; n++) begin
      expected.push_back(queue_word(flit[SLOT_W*n +: SLOT_W]));
    end
    send_timed(flit);
    $display("  level of keep tag 124 rose %0d link cycles after the sampling edge", keep_rise_delay);
    if (keep_rise_delay != 3) begin
      error($sformatf("level rose %0d link cycles after the sampling edge, expected 3", keep_rise_delay));
    end
    if (keep_applied != 1 || keep_ack_level != 4'b0001) begin
      error("the first acknowledgement of keep tag 124 was not applied alone");
    end

    // A new resend lowers the level until its own acknowledgement
    report_resend(4'b0001);
    if (keep_ack_level != 4'b0000) begin
      error("level of keep tag 124 still high after a new resend");
    end
    flit = '0;
    flit[SLOT_W*2 +: SLOT_W] = keep_ack_slot(0);
    expected.push_back(queue_word(flit[SLOT_W*2 +: SLOT_W]));
    send(flit);
    if (keep_applied != 2 || keep_ack_level != 4'b0001) begin
      error("acknowledgement of the second resend of keep tag 124 not applied");
    end

    // Sampled on the edge that takes the report it applies, one edge before not
    @(posedge link_clk);
    #1;
    flit = '0;
    flit[SLOT_W*0 +: SLOT_W] = keep_ack_slot(2);
    expected.push_back(queue_word(flit[SLOT_W*0 +: SLOT_W]));
    flit_todo.push_back(flit);
    keep_next = 4'b0100;
    wait (flit_todo.size() == 0);
    repeat (6) @(posedge link_clk);
    @(posedge link_clk);
    #1;
    flit = '0;
    flit[SLOT_W*3 +: SLOT_W] = keep_ack_slot(3);
    expected.push_back(queue_word(flit[SLOT_W*3 +: SLOT_W]));
    flit_todo.push_back(flit);
    @(negedge link_clk);
    #1;
    keep_next = 4'b1000;
    repeat (8) @(posedge link_clk);
    if (keep_applied != 3 || keep_ack_level != 4'b0101) begin
      error($sformatf("levels %b after acknowledgements on and before the report's edge, expected 0101", keep_ack_level));
    end

    // A link reset lowers every level and forgets every report
    repeat (20) @(posedge agent_clk);
    reset_all();
    if (keep_ack_level != 4'b0000) begin
      error("levels high after a link reset");
    end
    send({{(FLIT_W-4){1'b0}}, MSG_SESSION_ACK});
    credits = RXQ_DEPTH;
    flit = '0;
    flit[SLOT_W*0 +: SLOT_W] = keep_ack_slot(0);
    flit[SLOT_W*1 +: SLOT_W] = keep_ack_slot(2);
    for (int n = 0; n < 2; n++) begin
      expected.push_back(queue_word(flit[SLOT_W*n +: SLOT_W]));
    end
    send(flit);
    if (keep_applied != 0) begin
      error("acknowledgement applied to a resend reported before the link reset");
    end

    // An acknowledgement that the full queue drops raises nothing
    repeat (40) @(posedge agent_clk);
    popping          = 0;
    overflow_allowed = 1;
    for (int f = 0; f < RXQ_DEPTH / 4; f++) begin
      flit = '0;
      for (int n = 0; n < 4; n++) begin
        flit[SLOT_W*n +: SLOT_W] = slot_message(MSG_SNOOP);
        expected.push_back(queue_word(flit[SLOT_W*n +: SLOT_W]));
      end
      flit_todo.push_back(flit);
    end
    wait (flit_todo.size() == 0);
    repeat (6) @(posedge link_clk);
    report_resend(4'b0010);
    flit = '0;
    flit[SLOT_W*0 +: SLOT_W] = keep_ack_slot(1);
    send(flit);
    void'(applied_marks.pop_back());
    if (overflows == 0) begin
      error("the queue did not drop the acknowledgement");
    end
    if (keep_ack_level != 4'b0000) begin
      error("level raised by an acknowledgement that the queue dropped");
    end
    popping = 1;
    repeat (200) @(posedge agent_clk);
    if (expected.size() != 0) begin
      error($sformatf("%0d queue words not seen", expected.size()));
    end

    // A second acknowledgement of the same resend applies nothing either,
    // and the kept answer waits for the next link reset
    overflow_allowed = 0;
    refused_before   = keep_refused;
    flit = '0;
    flit[SLOT_W*2 +: SLOT_W] = keep_ack_slot(1);
    expected.push_back(queue_word(flit[SLOT_W*2 +: SLOT_W]));
    send(flit);
    repeat (40) @(posedge agent_clk);
    if (keep_ack_level != 4'b0000 || keep_refused != refused_before + 1) begin
      error($sformatf("second acknowledgement of keep tag 125 after a dropped one: level %b, %0d refused, expected 0000 and 1",
                      keep_ack_level, keep_refused - refused_before));
    end
    if (expected.size() != 0) begin
      error("second acknowledgement after a dropped one not seen in the queue");
    end
    reset_all();
    send({{(FLIT_W-4){1'b0}}, MSG_SESSION_ACK});
    credits = RXQ_DEPTH;
    report_resend(4'b0010);
    flit = '0;
    flit[SLOT_W*0 +: SLOT_W] = keep_ack_slot(1);
    expected.push_back(queue_word(flit[SLOT_W*0 +: SLOT_W]));
    send(flit);
    repeat (40) @(posedge agent_clk);
    if (keep_applied != 1 || keep_ack_level != 4'b0010) begin
      error("acknowledgement of keep tag 125 not applied to its resend after the link reset");
    end
    finish_phase("kept answers' CopyBackAcks applied once after the resend, marked in the queue, level after 3 link cycles, none after a dropped one until a link reset");

    // Random traffic within credits
    $display("random CopyBackAck, Snoop and ReadData traffic");
    for (int round = 0; round < 3; round++) begin
      reset_all();
      send({{(FLIT_W-4){1'b0}}, MSG_SESSION_ACK});
      credits      = RXQ_DEPTH;
      keep_percent = 25;
      traffic_on   = 1;
      repeat (6000) @(posedge link_clk);
      traffic_on = 0;
      repeat (400) @(posedge agent_clk);
      if (expected.size() != 0) begin
        error($sformatf("%0d queue words not seen", expected.size()));
      end
      if (home_error_total != 0 || link_error_total != 0) begin
        error("errors counted on legal traffic");
      end
      if (credits != RXQ_DEPTH) begin
        error($sformatf("credits %0d after drain", credits));
      end
      if (applied_marks.size() != 0) begin
        error($sformatf("%0d CopyBackAcks taken but never seen in the queue", applied_marks.size()));
      end
      if (keep_applied == 0 || keep_refused == 0) begin
        error($sformatf("%0d kept answers' acknowledgements applied and %0d refused, expected some of each",
                        keep_applied, keep_refused));
      end
      finish_phase($sformatf("random traffic round %0d: %0d queue words, %0d lines read back, %0d of %0d keep-tag acknowledgements applied",
                             round, pushes_seen, lines_checked, keep_applied, keep_applied + keep_refused));
    end
    keep_percent = 0;

    $display("tb_link_rx: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
