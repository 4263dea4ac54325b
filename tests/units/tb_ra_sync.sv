// Synchronizer unit test

`timescale 1ns/1ps

module tb_ra_sync;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic raw_rst_n = 1'b0;
  logic [3:0] d = '0;
  logic [3:0] q2;
  logic [3:0] q3;
  logic rst_sync_n;

  int errors = 0;

  initial begin
    forever #0.5 clk = ~clk;
  end

  ra_sync #(
    .STAGES (2),
    .WIDTH  (4)
  ) u_sync2 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (d),
    .q     (q2)
  );

  ra_sync #(
    .STAGES (3),
    .WIDTH  (4)
  ) u_sync3 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (d),
    .q     (q3)
  );

  ra_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (raw_rst_n),
    .rst_sync_n (rst_sync_n)
  );

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $error("%s at %0.3f ns", message, $realtime);
      errors++;
    end
  endtask

  // Keep the last inputs to compare the delayed outputs
  logic [3:0] history [4];

  always @(posedge clk) begin
    history[0] <= d;
    for (int i = 1; i < 4; i++) begin
      history[i] <= history[i-1];
    end
  end

  initial begin
    #50.0;
    $fatal(1, "watchdog expired");
  end

  initial begin
    // Clear on the synchronous reset
    $display("synchronizer reset");
    d = 4'hF;
    repeat (4) begin
      @(posedge clk);
    end
    #0.1;
    check(q2 === 4'h0 && q3 === 4'h0, "synchronizer not cleared in reset");
    rst_n = 1'b1;

    // Delay by the number of stages
    $display("synchronizer delay");
    for (int i = 0; i < 16; i++) begin
      @(negedge clk);
      d = 4'($urandom());
      @(posedge clk);
      #0.1;
      if (i >= 4) begin
        check(q2 === history[1], "two-stage output is not the input of two edges before");
        check(q3 === history[2], "three-stage output is not the input of three edges before");
      end
    end

    // Assert at once, release on the second edge
    $display("reset synchronizer");
    raw_rst_n = 1'b1;
    @(posedge clk);
    #0.1;
    check(rst_sync_n === 1'b0, "reset released after one edge");
    @(posedge clk);
    #0.1;
    check(rst_sync_n === 1'b1, "reset not released after two edges");
    @(posedge clk);
    #0.2;
    raw_rst_n = 1'b0;
    #0.01;
    check(rst_sync_n === 1'b0, "reset not asserted at once");
    #0.1;
    raw_rst_n = 1'b1;
    @(posedge clk);
    #0.1;
    check(rst_sync_n === 1'b0, "short reset released after one edge");
    @(posedge clk);
    #0.1;
    check(rst_sync_n === 1'b1, "short reset not released after two edges");

    if (errors == 0) begin
      $display("TEST PASS tb_ra_sync");
    end else begin
      $error("TEST FAIL tb_ra_sync: %0d errors", errors);
    end
    $finish;
  end

endmodule
