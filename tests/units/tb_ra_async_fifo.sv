// Asynchronous FIFO unit test

`timescale 1ns/1ps

module tb_ra_async_fifo;

  localparam int WIDTH = 80;
  localparam int DEPTH = 8;
  localparam int WORDS = 1500;

  logic push_clk = 1'b0;
  logic pop_clk = 1'b0;
  logic push_rst_n = 1'b0;
  logic pop_rst_n = 1'b0;
  logic push_valid = 1'b0;
  logic push_ready;
  logic [WIDTH-1:0] push_data = '0;
  logic pop_valid;
  logic pop_ready = 1'b0;
  logic [WIDTH-1:0] pop_data;
  logic pop_pair_valid;

  realtime push_half = 0.5;
  realtime pop_half = 0.5;

  int errors = 0;
  int seed = 1;
  int push_percent = 100;
  int pop_percent = 100;
  logic [WIDTH-1:0] expected [$];
  int pushed = 0;
  int popped = 0;
  logic pair_seen = 1'b0;

  initial begin
    forever #(push_half) push_clk = ~push_clk;
  end

  initial begin
    #0.137;
    forever #(pop_half) pop_clk = ~pop_clk;
  end

  ra_async_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) dut (
    .push_clk       (push_clk),
    .push_rst_n     (push_rst_n),
    .push_valid     (push_valid),
    .push_ready     (push_ready),
    .push_data      (push_data),
    .pop_clk        (pop_clk),
    .pop_rst_n      (pop_rst_n),
    .pop_valid      (pop_valid),
    .pop_ready      (pop_ready),
    .pop_data       (pop_data),
    .pop_pair_valid (pop_pair_valid)
  );

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $error("%s at %0.3f ns", message, $realtime);
      errors++;
    end
  endtask

  function automatic logic [WIDTH-1:0] random_word();
    return {$urandom(), $urandom(), $urandom()};
  endfunction

  // Drive the push side and keep the expected order
  always @(posedge push_clk) begin
    if (push_rst_n) begin
      check(push_ready !== 1'bx, "push_ready unknown");
      if (push_valid && push_ready) begin
        expected.push_back(push_data);
        pushed++;
      end
      if (!push_valid || push_ready) begin
        if (pushed + (push_valid && push_ready) < WORDS && $urandom_range(99, 0) < push_percent) begin
          push_valid <= 1'b1;
          push_data  <= random_word();
        end else begin
          push_valid <= 1'b0;
        end
      end
    end else begin
      check(push_ready === 1'b0, "push_ready high in reset");
    end
  end

  // Take words on the pop side and compare them in order. After a pop
  // under pop_pair_valid the next word must be visible at once.
  always @(posedge pop_clk) begin
    if (pop_rst_n) begin
      check(pop_valid !== 1'bx, "pop_valid unknown");
      if (pair_seen) begin
        check(pop_valid === 1'b1, "second word of a pair not visible");
      end
      pair_seen <= pop_valid && pop_ready && pop_pair_valid;
      if (pop_valid && pop_ready) begin
        if (expected.size() == 0) begin
          check(1'b0, "pop from an empty FIFO");
        end else begin
          check(pop_data === expected[0], $sformatf("word %0d out of order", popped));
          void'(expected.pop_front());
        end
        popped++;
      end
      pop_ready <= ($urandom_range(99, 0) < pop_percent);
    end else begin
      check(pop_valid === 1'b0, "pop_valid high in reset");
      pair_seen <= 1'b0;
    end
  end

  // Reset both sides, as the crossing resets do
  task automatic reset_both();
    push_rst_n = 1'b0;
    pop_rst_n = 1'b0;
    push_valid = 1'b0;
    #40.0;
    expected.delete();
    pushed = 0;
    popped = 0;
    @(posedge push_clk);
    push_rst_n <= 1'b1;
    @(posedge pop_clk);
    pop_rst_n <= 1'b1;
  endtask

  // Measure pop edges from a push to pop_valid, with the FIFO empty
  task automatic measure_latency(output int edges);
    @(posedge push_clk);
    #0.01;
    push_valid = 1'b1;
    push_data = random_word();
    @(posedge push_clk);
    #0.01;
    push_valid = 1'b0;
    edges = 0;
    while (pop_valid !== 1'b1) begin
      @(posedge pop_clk);
      #0.01;
      edges++;
    end
  endtask

  task automatic run_traffic(input string name);
    $display("%s: push period %0.3f ns, pop period %0.3f ns, push %0d%%, pop %0d%%", name, 2.0 * push_half, 2.0 * pop_half, push_percent, pop_percent);
    while (popped < WORDS) begin
      @(posedge pop_clk);
    end
    check(expected.size() == 0, "words left over");
    check(pushed == WORDS && popped == WORDS, $sformatf("%0d pushed, %0d popped", pushed, popped));
  endtask

  // Watchdog
  initial begin
    #400000.0;
    $fatal(1, "watchdog expired");
  end

  initial begin
    int edges;
    int accepted;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Latency from an idle FIFO, sampled between the clocks' edges
    $display("pop-side latency");
    push_half = 0.476;
    pop_half = 0.357;
    push_percent = 0;
    pop_percent = 0;
    reset_both();
    repeat (20) begin
      @(posedge pop_clk);
    end
    for (int i = 0; i < 8; i++) begin
      measure_latency(edges);
      check(edges <= 3, $sformatf("pop_valid after %0d pop edges", edges));
      $display("pop-side latency: pop_valid after %0d pop edges", edges);
      pop_percent = 100;
      repeat (4) begin
        @(posedge pop_clk);
      end
      pop_percent = 0;
      repeat (4 + i) begin
        @(posedge pop_clk);
      end
    end
    check(expected.size() == 0, "latency words left over");

    // Fill with the pop side stopped: the storage and the head register
    $display("fill");
    reset_both();
    pop_percent = 0;
    push_percent = 100;
    repeat (100) begin
      @(posedge push_clk);
    end
    accepted = pushed;
    check(accepted == DEPTH + 1, $sformatf("%0d words taken with the pop side stopped", accepted));
    check(push_ready === 1'b0, "push_ready high when full");
    push_percent = 0;
    pop_percent = 100;
    repeat (100) begin
      @(posedge pop_clk);
    end
    check(popped == pushed && expected.size() == 0, "fill words not all returned");

    // Ordering at random clock ratios and stalls
    for (int run = 0; run < 8; run++) begin
      push_half = $urandom_range(1500, 250) * 0.001;
      pop_half = $urandom_range(1500, 250) * 0.001;
      push_percent = (run % 2) ? $urandom_range(100, 20) : 100;
      pop_percent = (run % 3) ? $urandom_range(100, 20) : 100;
      reset_both();
      run_traffic($sformatf("traffic %0d", run));
    end

    // Reset in mid-traffic, then traffic again
    $display("reset in mid-traffic");
    push_percent = 70;
    pop_percent = 70;
    reset_both();
    repeat (60) begin
      @(posedge push_clk);
    end
    #($urandom_range(999, 0) * 0.001);
    reset_both();
    run_traffic("after reset");

    if (errors == 0) begin
      $display("TEST PASS tb_ra_async_fifo");
    end else begin
      $error("TEST FAIL tb_ra_async_fifo: %0d errors", errors);
    end
    $finish;
  end

endmodule
