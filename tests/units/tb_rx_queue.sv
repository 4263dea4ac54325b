// Receive queue unit test

`timescale 1ps/1ps

module tb_rx_queue;
  import ra_pkg::*;

  // Clocks
  int   link_half  = 357;
  int   agent_half = 476;
  logic link_clk   = 1'b0;
  logic agent_clk  = 1'b0;

  always #(link_half) link_clk = !link_clk;

  initial begin
    #(137);
    forever #(agent_half) agent_clk = !agent_clk;
  end

  // Device under test
  logic                   push_rst_n;
  logic                   pop_rst_n;
  logic [3:0]             push_valid;
  logic [3:0][QMSG_W-1:0] push_data;
  logic                   push_overflow;
  logic [2:0]             release_count;
  logic [1:0]             head_valid;
  logic [1:0][QMSG_W-1:0] head_data;
  logic [1:0]             pop_count;

  ra_rx_queue u_queue (
    .push_clk      (link_clk),
    .push_rst_n    (push_rst_n),
    .push_valid    (push_valid),
    .push_data     (push_data),
    .push_overflow (push_overflow),
    .release_count (release_count),
    .pop_clk       (agent_clk),
    .pop_rst_n     (pop_rst_n),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .pop_count     (pop_count)
  );

  // Stop a run that hangs
  initial begin
    #(400_000_000);
    $fatal(1, "tb_rx_queue: watchdog after 400 us");
  end

  // Test state
  logic [QMSG_W-1:0] expected [$];
  int  credits;
  int  sequence_number;
  int  pushed;
  int  popped;
  int  overflows;
  int  phase_errors;
  int  passed;
  int  failed;

  // Traffic controls
  bit  push_on;
  bit  honour_credits;
  bit  fixed_pattern;
  logic [3:0] pattern;
  bit  pop_on;
  bit  pop_full;
  int  pop_percent;
  int  pushes_left;

  function automatic int ones(input logic [3:0] value);
    return int'(value[0]) + int'(value[1]) + int'(value[2]) + int'(value[3]);
  endfunction

  task automatic error(input string text);
    phase_errors++;
    if (phase_errors <= 5) begin
      $display("  error at %0t ps: %s", $time, text);
    end
  endtask

  // Drive pushes like a home that keeps its credits
  always @(negedge link_clk) begin
    logic [3:0] lanes;
    push_valid <= '0;
    if (push_rst_n) begin
      credits += int'(release_count);
      if (push_overflow) begin
        overflows++;
      end
      lanes = fixed_pattern ? pattern : 4'($urandom);
      if (push_on && (pushes_left != 0) && (!honour_credits || ones(lanes) <= credits)) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (lanes[lane]) begin
            push_data[lane] <= {16'hC0DE, 16'(lanes), 32'(sequence_number)};
            expected.push_back({16'hC0DE, 16'(lanes), 32'(sequence_number)});
            sequence_number++;
            pushed++;
          end else begin
            push_data[lane] <= {QMSG_W{1'b1}};
          end
        end
        push_valid <= lanes;
        credits -= ones(lanes);
        if (pushes_left > 0) begin
          pushes_left--;
        end
      end
    end
  end

  // Pop and compare against the reference
  always @(negedge agent_clk) begin
    int visible;
    int take;
    pop_count <= 2'd0;
    if (pop_rst_n) begin
      visible = head_valid[1] ? 2 : (head_valid[0] ? 1 : 0);
      if (head_valid[1] && !head_valid[0]) begin
        error("next entry valid without head");
      end
      take = 0;
      if (pop_on) begin
        if (pop_full) begin
          take = visible;
        end else if (($urandom % 100) < pop_percent) begin
          take = $urandom_range(visible, 0);
        end
      end
      for (int k = 0; k < take; k++) begin
        if (expected.size() == 0) begin
          error($sformatf("entry %h visible with nothing pushed", head_data[k]));
        end else begin
          if (head_data[k] !== expected[0]) begin
            error($sformatf("popped %h, expected %h", head_data[k], expected[0]));
          end
          void'(expected.pop_front());
        end
        popped++;
      end
      pop_count <= 2'(take);
    end
  end

  // Phase control
  task automatic reset_both();
    push_on    = 0;
    pop_on     = 0;
    push_rst_n = 1'b0;
    pop_rst_n  = 1'b0;
    #(40000);
    expected.delete();
    credits         = RXQ_DEPTH;
    overflows       = 0;
    pushed          = 0;
    popped          = 0;
    phase_errors    = 0;
    @(posedge link_clk);
    push_rst_n = 1'b1;
    @(posedge agent_clk);
    pop_rst_n = 1'b1;
    repeat (4) @(posedge link_clk);
  endtask

  task automatic drain_and_check(input string name, input bit expect_overflow);
    push_on  = 0;
    pop_on   = 1;
    pop_full = 1;
    repeat (4 * RXQ_DEPTH + 50) @(posedge agent_clk);
    repeat (20) @(posedge link_clk);
    if (expected.size() != 0) begin
      error($sformatf("%0d entries never seen", expected.size()));
    end
    if (head_valid != 2'b00) begin
      error("entry visible after drain");
    end
    if (credits != RXQ_DEPTH) begin
      error($sformatf("credits %0d after drain, expected %0d", credits, RXQ_DEPTH));
    end
    if (!expect_overflow && overflows != 0) begin
      error($sformatf("%0d overflows flagged", overflows));
    end
    if (phase_errors == 0) begin
      passed++;
      $display("PASS %s (%0d pushed, %0d popped)", name, pushed, popped);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, phase_errors);
    end
  endtask

  int pattern_cycles;

  initial begin
    push_rst_n      = 1'b0;
    pop_rst_n       = 1'b0;
    push_valid      = '0;
    pop_count       = '0;
    sequence_number = 0;
    passed          = 0;
    failed          = 0;
    pushes_left     = -1;
    pop_percent     = 100;

    // Every valid-slot pattern at full pop rate
    $display("every valid pattern, link 714 ps, agent 952 ps, full pop rate");
    for (int p = 0; p < 16; p++) begin
      reset_both();
      fixed_pattern  = 1;
      pattern        = 4'(p);
      honour_credits = 1;
      pop_full       = 1;
      pop_on         = 1;
      push_on        = 1;
      repeat (300) @(posedge link_clk);
      drain_and_check($sformatf("pattern %b", 4'(p)), 0);
    end

    // Ordering under random clock ratios
    $display("random patterns and pops under random clock ratios");
    for (int round = 0; round < 12; round++) begin
      link_half  = $urandom_range(1500, 150);
      agent_half = $urandom_range(1500, 150);
      reset_both();
      fixed_pattern  = 0;
      honour_credits = 1;
      pop_full       = (round % 3) == 0;
      pop_percent    = $urandom_range(100, 20);
      pop_on         = 1;
      push_on        = 1;
      pattern_cycles = 0;
      while (pattern_cycles < 600) begin
        @(posedge link_clk);
        pattern_cycles++;
      end
      drain_and_check($sformatf("random round %0d, link %0d ps, agent %0d ps", round, 2 * link_half, 2 * agent_half), 0);
    end
    link_half  = 357;
    agent_half = 476;

    // Overflow is dropped and flagged
    $display("overflow");
    reset_both();
    fixed_pattern  = 1;
    pattern        = 4'b1111;
    honour_credits = 0;
    pop_on         = 0;
    pushes_left    = RXQ_DEPTH / 4;
    push_on        = 1;
    wait (pushes_left == 0);
    push_on = 0;
    repeat (20) @(posedge link_clk);
    @(negedge link_clk);
    #1;
    push_valid = 4'b0001;
    push_data[0] = '1;
    @(negedge link_clk);
    #1;
    push_valid = 4'b0110;
    @(negedge link_clk);
    repeat (4) @(posedge link_clk);
    if (overflows != 2) begin
      error($sformatf("%0d overflows flagged, expected 2", overflows));
    end
    drain_and_check("overflow dropped and flagged", 1);
    pushes_left = -1;

    // Traffic after an overflow
    fixed_pattern  = 0;
    honour_credits = 1;
    pop_full       = 0;
    pop_percent    = 60;
    pop_on         = 1;
    push_on        = 1;
    overflows      = 0;
    repeat (500) @(posedge link_clk);
    drain_and_check("traffic after overflow", 0);

    // Reset in mid-traffic
    $display("reset of both sides in mid-traffic");
    for (int round = 0; round < 4; round++) begin
      reset_both();
      fixed_pattern  = 0;
      honour_credits = 1;
      pop_full       = 0;
      pop_percent    = 70;
      pop_on         = 1;
      push_on        = 1;
      repeat ($urandom_range(300, 50)) @(posedge link_clk);
      #($urandom_range(700, 0));
      push_rst_n = 1'b0;
      #($urandom_range(900, 0));
      pop_rst_n = 1'b0;
      push_on = 0;
      pop_on  = 0;
      #(40000);
      expected.delete();
      credits   = RXQ_DEPTH;
      overflows = 0;
      #($urandom_range(2000, 0));
      pop_rst_n = 1'b1;
      #($urandom_range(2000, 0));
      push_rst_n = 1'b1;
      repeat (10) @(posedge agent_clk);
      if (head_valid != 2'b00) begin
        error("entry visible after reset");
      end
      pop_on  = 1;
      push_on = 1;
      repeat (400) @(posedge link_clk);
      drain_and_check($sformatf("reset round %0d", round), 0);
    end

    $display("tb_rx_queue: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
