// Link transmit unit test

`timescale 1ps/1ps

module tb_link_tx;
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

  // Crossings and device under test
  logic              agent_rst_n;
  logic              link_rst_n;
  logic              message_push_valid;
  logic              message_push_ready;
  logic [SLOT_W-1:0] message_push_data;
  logic              data_push_valid;
  logic              data_push_ready;
  logic [FLIT_W-1:0] data_push_data;
  logic              message_valid;
  logic              message_pair_valid;
  logic              message_ready;
  logic [SLOT_W-1:0] message_data;
  logic              data_valid;
  logic              data_pair_valid;
  logic              data_ready;
  logic [FLIT_W-1:0] data_flit;
  logic              session_acked;
  logic [2:0]        release_count;
  logic              session_open;
  logic              lnk_tx_valid;
  logic              lnk_tx_ready;
  logic [FLIT_W-1:0] lnk_tx_flit;

  ra_async_fifo #(
    .WIDTH (SLOT_W),
    .DEPTH (8)
  ) u_message_fifo (
    .push_clk       (agent_clk),
    .push_rst_n     (agent_rst_n),
    .push_valid     (message_push_valid),
    .push_ready     (message_push_ready),
    .push_data      (message_push_data),
    .pop_clk        (link_clk),
    .pop_rst_n      (link_rst_n),
    .pop_valid      (message_valid),
    .pop_pair_valid (message_pair_valid),
    .pop_ready      (message_ready),
    .pop_data       (message_data)
  );

  ra_async_fifo #(
    .WIDTH (FLIT_W),
    .DEPTH (8)
  ) u_data_fifo (
    .push_clk       (agent_clk),
    .push_rst_n     (agent_rst_n),
    .push_valid     (data_push_valid),
    .push_ready     (data_push_ready),
    .push_data      (data_push_data),
    .pop_clk        (link_clk),
    .pop_rst_n      (link_rst_n),
    .pop_valid      (data_valid),
    .pop_pair_valid (data_pair_valid),
    .pop_ready      (data_ready),
    .pop_data       (data_flit)
  );

  ra_link_tx u_tx (
    .clk             (link_clk),
    .rst_n           (link_rst_n),
    .message_valid   (message_valid),
    .message_ready   (message_ready),
    .message_data    (message_data),
    .data_valid      (data_valid),
    .data_pair_valid (data_pair_valid),
    .data_ready      (data_ready),
    .data_flit       (data_flit),
    .session_acked   (session_acked),
    .release_count   (release_count),
    .session_open    (session_open),
    .lnk_tx_valid    (lnk_tx_valid),
    .lnk_tx_ready    (lnk_tx_ready),
    .lnk_tx_flit     (lnk_tx_flit),
    .pairs_sent_gray (pairs_sent_gray),
    .keep_sent       (keep_sent)
  );

  // Check the count of pairs that left the pins
  // The Gray count moves one bit at a time and shows every pair whose second
  // flit was taken, from the edge after the transfer.
  logic [3:0] pairs_sent_gray;
  logic [3:0] pairs_gray_before;
  int         pairs_taken = 0;

  always @(posedge link_clk) begin
    logic [3:0] binary;
    binary = pairs_sent_gray ^ (pairs_sent_gray >> 1) ^ (pairs_sent_gray >> 2) ^ (pairs_sent_gray >> 3);
    if (!link_rst_n) begin
      pairs_taken = 0;
    end else begin
      if ($countones(pairs_sent_gray ^ pairs_gray_before) > 1) begin
        error("pair count changed more than one Gray bit");
      end
      if (binary != 4'(pairs_taken)) begin
        error($sformatf("pair count %0d, but %0d pairs left the pins", binary, pairs_taken % 16));
      end
      if (lnk_tx_valid && lnk_tx_ready && is_data_type(lnk_tx_flit[3:0]) && lnk_tx_flit[HDR_BEAT_BIT]) begin
        pairs_taken++;
      end
    end
    pairs_gray_before = pairs_sent_gray;
  end

  // Check the reports of kept answers' resent headers
  // keep_sent[k] is high for exactly the cycle after the edge on which the
  // pins passed beat 0 of a CopyBack with tag 124 + k, and low otherwise.
  localparam int KEEP_BASE = BUFFER_LINES - 4;

  logic [3:0] keep_sent;
  logic [3:0] keep_sent_expected = '0;
  int         keep_reports [4];
  int         keep_headers_held;

  always @(posedge link_clk) begin
    logic [TAG_W-1:0] tag;
    if (link_rst_n && (keep_sent !== keep_sent_expected)) begin
      error($sformatf("keep_sent %b, expected %b", keep_sent, keep_sent_expected));
    end
    keep_sent_expected = '0;
    tag = lnk_tx_flit[HDR_TAG_LSB +: TAG_W];
    if (link_rst_n && lnk_tx_valid && (lnk_tx_flit[3:0] == MSG_COPY_BACK) && !lnk_tx_flit[HDR_BEAT_BIT] &&
        (int'(tag) >= KEEP_BASE) && (int'(tag) < BUFFER_LINES)) begin
      if (lnk_tx_ready) begin
        keep_sent_expected[int'(tag) - KEEP_BASE] = 1'b1;
        keep_reports[int'(tag) - KEEP_BASE]++;
      end else begin
        keep_headers_held++;
      end
    end
  end

  // Stop a run that hangs
  initial begin
    #(400_000_000);
    $fatal(1, "tb_link_tx: watchdog after 400 us");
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

  // Agent-side producer
  logic [SLOT_W-1:0] message_todo [$];
  logic [FLIT_W-1:0] data_todo [$];
  logic [SLOT_W-1:0] message_expected [$];
  logic [FLIT_W-1:0] data_expected [$];
  longint            message_push_time [$];
  longint            data_push_time [$];
  int                sequence_number;

  function automatic logic [SLOT_W-1:0] make_message();
    logic [SLOT_W-1:0] message;
    message = {$urandom, $urandom, $urandom};
    message[SLOT_TYPE_LSB +: 4] = 4'($urandom_range(3, 1));
    message[SLOT_TAG_LSB +: TAG_W] = 8'(sequence_number);
    sequence_number++;
    return message;
  endfunction

  task automatic add_pair();
    logic [FLIT_W-1:0] flit;
    for (int beat = 0; beat < 2; beat++) begin
      for (int word = 0; word < FLIT_W / 32; word++) begin
        flit[32*word +: 32] = $urandom;
      end
      flit[HDR_TYPE_LSB +: 4]    = (sequence_number % 2) ? MSG_COPY_BACK : MSG_SNOOP_RESP_DATA;
      flit[HDR_BEAT_BIT]         = 1'(beat);
      flit[HDR_TAG_LSB +: TAG_W] = 8'(sequence_number);
      data_todo.push_back(flit);
    end
    sequence_number++;
  endtask

  task automatic add_pair_as(input logic [3:0] kind, input logic [TAG_W-1:0] tag, input logic resend);
    logic [FLIT_W-1:0] flit;
    for (int beat = 0; beat < 2; beat++) begin
      for (int word = 0; word < FLIT_W / 32; word++) begin
        flit[32*word +: 32] = $urandom;
      end
      flit[HDR_TYPE_LSB +: 4]    = kind;
      flit[HDR_BEAT_BIT]         = 1'(beat);
      flit[HDR_RESEND_BIT]       = resend;
      flit[HDR_TAG_LSB +: TAG_W] = tag;
      data_todo.push_back(flit);
    end
  endtask

  always @(negedge agent_clk) begin
    message_push_valid <= agent_rst_n && (message_todo.size() != 0);
    data_push_valid    <= agent_rst_n && (data_todo.size() != 0);
    if (message_todo.size() != 0) begin
      message_push_data <= message_todo[0];
    end
    if (data_todo.size() != 0) begin
      data_push_data <= data_todo[0];
    end
  end

  always @(posedge agent_clk) begin
    if (message_push_valid && message_push_ready) begin
      message_expected.push_back(message_todo.pop_front());
      message_push_time.push_back($time);
    end
    if (data_push_valid && data_push_ready) begin
      data_expected.push_back(data_todo.pop_front());
      data_push_time.push_back($time);
    end
  end

  // Home-side monitor
  int                transfers;
  int                slot_flits;
  int                message_flits;
  int                messages_seen;
  int                data_flits;
  int                credits_returned;
  int                credit_messages;
  int                session_starts;
  int                max_message_wait;
  bit                second_expected;
  logic [TAG_W-1:0]  pair_tag;
  logic              held_valid;
  logic [FLIT_W-1:0] held_flit;
  int                backlog_slot_flits;
  int                backlog_messages;

  always @(posedge link_clk) begin
    logic [3:0] kind;
    int         in_flit;
    if (held_valid && (!lnk_tx_valid || (lnk_tx_flit !== held_flit))) begin
      error("flit changed before it was taken");
    end
    held_valid = lnk_tx_valid && !lnk_tx_ready;
    held_flit  = lnk_tx_flit;
    if (lnk_tx_valid && lnk_tx_ready) begin
      transfers++;
      kind = lnk_tx_flit[3:0];
      if (is_data_type(kind)) begin
        data_flits++;
        if (second_expected && (!lnk_tx_flit[HDR_BEAT_BIT] || lnk_tx_flit[HDR_TAG_LSB +: TAG_W] != pair_tag)) begin
          error("second data flit of a pair is missing");
        end
        if (!second_expected && lnk_tx_flit[HDR_BEAT_BIT]) begin
          error("data pair starts with beat 1");
        end
        second_expected = !lnk_tx_flit[HDR_BEAT_BIT];
        pair_tag        = lnk_tx_flit[HDR_TAG_LSB +: TAG_W];
        if (data_expected.size() == 0) begin
          error("data flit that was never pushed");
        end else begin
          if (lnk_tx_flit !== data_expected[0]) begin
            error("data flit out of order or changed");
          end
          void'(data_expected.pop_front());
          void'(data_push_time.pop_front());
        end
      end else begin
        if (second_expected) begin
          error("slot flit between the flits of a pair");
        end
        slot_flits++;
        in_flit = 0;
        for (int n = 0; n < 4; n++) begin
          logic [SLOT_W-1:0] slot;
          slot = lnk_tx_flit[SLOT_W*n +: SLOT_W];
          case (slot[3:0])
            MSG_NONE: begin
              if (slot != '0) begin
                error("empty slot with bits set");
              end
            end
            MSG_CREDIT_RETURN: begin
              if (slot[SLOT_COUNT_LSB +: SLOT_COUNT_W] == 0 || slot[SLOT_COUNT_LSB +: SLOT_COUNT_W] > 64) begin
                error($sformatf("credit return of %0d", slot[SLOT_COUNT_LSB +: SLOT_COUNT_W]));
              end
              credits_returned += int'(slot[SLOT_COUNT_LSB +: SLOT_COUNT_W]);
              credit_messages++;
            end
            MSG_SESSION_START: begin
              session_starts++;
            end
            default: begin
              in_flit++;
              messages_seen++;
              if (message_expected.size() == 0) begin
                error("message that was never pushed");
              end else begin
                if (slot !== message_expected[0]) begin
                  error("message out of order or changed");
                end
                void'(message_expected.pop_front());
                if (($time - message_push_time[0]) / (2 * link_half) > max_message_wait) begin
                  max_message_wait = int'(($time - message_push_time[0]) / (2 * link_half));
                end
                void'(message_push_time.pop_front());
              end
            end
          endcase
        end
        if (in_flit != 0) begin
          message_flits++;
        end
        if (in_flit != 0 && data_expected.size() >= 2) begin
          backlog_slot_flits++;
          backlog_messages += in_flit;
        end
      end
    end
  end

  // Link-side drivers
  int  ready_percent;
  int  release_percent;
  int  released_total;
  bit  release_on;

  always @(negedge link_clk) begin
    lnk_tx_ready <= ($urandom % 100) < ready_percent;
    if (release_on && link_rst_n && (($urandom % 100) < release_percent)) begin
      release_count <= 3'($urandom_range(4, 1));
    end else begin
      release_count <= '0;
    end
  end

  always @(posedge link_clk) begin
    released_total += int'(release_count);
  end

  // Phase helpers
  task automatic reset_all();
    agent_rst_n   = 1'b0;
    link_rst_n    = 1'b0;
    session_acked = 1'b0;
    release_on    = 0;
    #(40000);
    message_todo.delete();
    data_todo.delete();
    message_expected.delete();
    data_expected.delete();
    message_push_time.delete();
    data_push_time.delete();
    backlog_slot_flits = 0;
    backlog_messages   = 0;
    transfers        = 0;
    slot_flits       = 0;
    message_flits    = 0;
    messages_seen    = 0;
    data_flits       = 0;
    credits_returned = 0;
    credit_messages  = 0;
    session_starts   = 0;
    released_total   = 0;
    max_message_wait = 0;
    second_expected  = 0;
    keep_reports     = '{0, 0, 0, 0};
    keep_headers_held = 0;
    held_valid       = 0;
    @(posedge agent_clk);
    agent_rst_n = 1'b1;
    @(posedge link_clk);
    link_rst_n = 1'b1;
  endtask

  task automatic open_session();
    wait (session_starts == 1);
    repeat (5) @(posedge link_clk);
    session_acked = 1'b1;
    wait (session_open);
    repeat (5) @(posedge link_clk);
    credits_returned = 0;
    credit_messages  = 0;
    released_total   = 0;
  endtask

  task automatic wait_idle();
    repeat (40) @(posedge agent_clk);
    wait (message_todo.size() == 0 && data_todo.size() == 0);
    repeat (200) @(posedge link_clk);
    if (message_expected.size() != 0 || data_expected.size() != 0) begin
      error($sformatf("%0d messages and %0d data flits never sent", message_expected.size(), data_expected.size()));
    end
  endtask

  longint latency;
  longint worst_latency;
  int     data_before;
  int     longest_todo;

  initial begin
    passed          = 0;
    failed          = 0;
    phase_errors    = 0;
    sequence_number = 0;
    ready_percent   = 100;
    release_percent = 0;
    release_count   = '0;

    // Session start
    $display("session start");
    reset_all();
    repeat (2) message_todo.push_back(make_message());
    add_pair();
    repeat (80) @(posedge link_clk);
    if (transfers != 1 || session_starts != 1) begin
      error($sformatf("%0d flits before SessionAck, expected one SessionStart", transfers));
    end
    if (session_open) begin
      error("session open before SessionAck");
    end
    session_acked = 1'b1;
    @(posedge lnk_tx_valid);
    #1;
    if (lnk_tx_flit[SLOT_W-1:0] != {69'b0, 7'd64, MSG_CREDIT_RETURN} || lnk_tx_flit[FLIT_W-1:SLOT_W] != '0) begin
      error("first flit after SessionAck is not CreditReturn of 64");
    end
    if (!session_open) begin
      error("session not open with the grant flit");
    end
    wait_idle();
    if (credits_returned != 64 || credit_messages != 1) begin
      error($sformatf("%0d credits in %0d returns at session start", credits_returned, credit_messages));
    end
    finish_phase("SessionStart, wait for SessionAck, grant 64, then traffic");

    // Latency from the crossing write with nothing else waiting
    $display("latency from the crossing write to lnk_tx_valid");
    for (int variant = 0; variant < 2; variant++) begin
      agent_half = variant ? 479 : 476;
      reset_all();
      open_session();
      worst_latency = 0;
      for (int trial = 0; trial < 40; trial++) begin
        repeat ($urandom_range(30, 12)) @(negedge agent_clk);
        if (trial % 2) begin
          message_todo.push_back(make_message());
        end else begin
          add_pair();
        end
        wait (message_todo.size() == 0 && data_todo.size() <= 1);
        @(posedge lnk_tx_valid);
        if (trial % 2) begin
          latency = $time - message_push_time[0];
        end else begin
          latency = $time - data_push_time[0];
        end
        if (latency > worst_latency) begin
          worst_latency = latency;
        end
        if (latency > 4 * 2 * link_half) begin
          error($sformatf("latency %0d ps is over 4 link cycles", latency));
        end
        wait_idle();
      end
      $display("  worst latency %0d ps (%0.2f link cycles)", worst_latency, real'(worst_latency) / (2.0 * link_half));
      finish_phase($sformatf("latency at most 4 link cycles, agent period %0d ps", 2 * agent_half));
    end
    agent_half = 476;

    // Credit return counting
    $display("credit return counting");
    reset_all();
    open_session();
    release_percent = 40;
    ready_percent   = 70;
    release_on      = 1;
    for (int cycle = 0; cycle < 1500; cycle++) begin
      @(negedge agent_clk);
      if ($urandom_range(5, 0) == 0) begin
        message_todo.push_back(make_message());
      end
      if ($urandom_range(7, 0) == 0 && data_todo.size() < 4) begin
        add_pair();
      end
    end
    release_on = 0;
    ready_percent = 100;
    wait_idle();
    $display("  %0d slots released, %0d returned in %0d messages", released_total, credits_returned, credit_messages);
    if (credits_returned != released_total) begin
      error("returned credits differ from released slots");
    end
    finish_phase("credit returns count every released slot");

    // Packing under backlog
    $display("packing under backlog");
    reset_all();
    open_session();
    ready_percent = 0;
    repeat (24) message_todo.push_back(make_message());
    repeat (6) add_pair();
    repeat (300) @(posedge link_clk);
    ready_percent = 100;
    wait_idle();
    $display("  %0d messages in %0d slot flits sent while data waited", backlog_messages, backlog_slot_flits);
    if (backlog_slot_flits == 0 || backlog_messages < 3 * backlog_slot_flits) begin
      error("fewer than three messages a slot flit while data waited");
    end
    finish_phase("messages packed several to a slot flit under backlog");

    // Random stalls
    reset_all();
    open_session();
    ready_percent   = 50;
    release_percent = 20;
    release_on      = 1;
    for (int cycle = 0; cycle < 2000; cycle++) begin
      @(negedge agent_clk);
      if ($urandom_range(2, 0) == 0) begin
        message_todo.push_back(make_message());
      end
      if ($urandom_range(3, 0) == 0 && data_todo.size() < 4) begin
        add_pair();
      end
    end
    release_on    = 0;
    ready_percent = 100;
    wait_idle();
    if (credits_returned != released_total) begin
      error("returned credits differ from released slots");
    end
    finish_phase("order, pairs and held flits under random lnk_tx_ready");

    // Slot flit not starved by data
    $display("slot flit behind a data backlog");
    reset_all();
    open_session();
    ready_percent = 0;
    repeat (5) add_pair();
    repeat (30) @(posedge agent_clk);
    message_todo.push_back(make_message());
    repeat (30) @(posedge link_clk);
    data_before = data_flits;
    ready_percent = 100;
    for (int cycle = 0; cycle < 60; cycle++) begin
      @(negedge agent_clk);
      if (cycle % 2 == 0 && data_todo.size() < 4) begin
        add_pair();
      end
      if (messages_seen == 1 && data_before >= 0) begin
        $display("  message sent after %0d data flits", data_flits - data_before);
        if (data_flits - data_before > int'(u_tx.AGE_LIMIT) + 4) begin
          error("message waited too long behind data");
        end
        data_before = -1;
      end
    end
    wait_idle();
    if (data_before >= 0) begin
      error("message not seen");
    end
    finish_phase("slot flit goes within the age limit behind a data backlog");

    // Workload rate toward the home
    $display("workload: one line and one read every two agent cycles");
    for (int variant = 0; variant < 2; variant++) begin
    reset_all();
    open_session();
    ready_percent   = variant ? 95 : 100;
    release_percent = 75;
    release_on      = 1;
    longest_todo    = 0;
    for (int cycle = 0; cycle < 3000; cycle++) begin
      @(negedge agent_clk);
      if (cycle % 2 == 0) begin
        add_pair();
        message_todo.push_back(make_message());
      end
      if (data_todo.size() > longest_todo) begin
        longest_todo = data_todo.size();
      end
    end
    release_on = 0;
    wait_idle();
    $display("  %0d data flits, %0d messages in %0d slot flits (%0d of them in %0d sent while data waited)",
             data_flits, messages_seen, message_flits, backlog_messages, backlog_slot_flits);
    $display("  longest producer queue %0d flits, longest message wait %0d link cycles", longest_todo, max_message_wait);
    if (longest_todo > 4) begin
      error("data backed up into the producer");
    end
    if (max_message_wait > 24) begin
      error("a message waited more than 24 link cycles");
    end
    if (credits_returned != released_total) begin
      error("returned credits differ from released slots");
    end
    ready_percent = 100;
    finish_phase($sformatf("workload sustained with credit returns, lnk_tx_ready high %0d%%", variant ? 95 : 100));
    end

    // Kept answers' resent headers
    // Only beat 0 of a CopyBack with tag 124 to 127 is reported, once, on
    // the edge after the pins pass it, and not while lnk_tx_ready holds it.
    $display("reports of kept answers' resent headers");
    reset_all();
    open_session();
    add_pair_as(MSG_COPY_BACK, 8'(KEEP_BASE), 1'b1);
    add_pair_as(MSG_SNOOP_RESP_DATA, 8'(KEEP_BASE + 1), 1'b0);
    add_pair_as(MSG_COPY_BACK, 8'(KEEP_BASE - 1), 1'b1);
    add_pair_as(MSG_COPY_BACK, 8'(BUFFER_LINES), 1'b1);
    add_pair_as(MSG_COPY_BACK, 8'(KEEP_BASE + 2), 1'b1);
    wait_idle();
    ready_percent = 0;
    add_pair_as(MSG_COPY_BACK, 8'(KEEP_BASE + 3), 1'b1);
    repeat (40) @(posedge link_clk);
    if (keep_reports[3] != 0) begin
      error("header of keep tag 127 reported while lnk_tx_ready held it");
    end
    if (keep_headers_held == 0) begin
      error("header of keep tag 127 was never held at the pins");
    end
    ready_percent = 100;
    wait_idle();
    $display("  reports by keep tag %0d %0d %0d %0d, header held %0d cycles", keep_reports[0], keep_reports[1],
             keep_reports[2], keep_reports[3], keep_headers_held);
    if (keep_reports != '{1, 0, 1, 1}) begin
      error("expected one report each for keep tags 124, 126 and 127, and none for 125");
    end
    finish_phase("kept answers' resent headers reported once, on the edge after they leave");

    $display("tb_link_tx: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
