// Memory wrapper unit test

`timescale 1ns/1ps

module tb_ra_memories;

  logic clk = 1'b0;
  logic link_clk = 1'b0;

  logic        tracker_enable = 1'b0;
  logic        tracker_write = 1'b0;
  logic [7:0]  tracker_address = '0;
  logic [63:0] tracker_write_data = '0;
  logic [63:0] tracker_read_data;

  logic        buffer_enable = 1'b0;
  logic        buffer_write = 1'b0;
  logic [6:0]  buffer_address = '0;
  logic [63:0] buffer_write_data = '0;
  logic [63:0] buffer_read_data;

  logic        file_write_enable = 1'b0;
  logic [6:0]  file_write_address = '0;
  logic [63:0] file_write_data = '0;
  logic        file_read_enable = 1'b0;
  logic [6:0]  file_read_address = '0;
  logic [63:0] file_read_data;

  logic [63:0] tracker_model [256];
  logic [63:0] buffer_model [128];
  logic [63:0] file_model [128];

  int errors = 0;
  int seed = 1;

  // Check unknown read data only in a four-state simulator
  logic unknown_probe = 1'bx;
  bit four_state;

  initial begin
    forever #0.476 clk = ~clk;
  end

  initial begin
    #0.2;
    forever #0.357 link_clk = ~link_clk;
  end

  ra_sram_256x64 u_tracker (
    .clk        (clk),
    .enable     (tracker_enable),
    .write      (tracker_write),
    .address    (tracker_address),
    .write_data (tracker_write_data),
    .read_data  (tracker_read_data)
  );

  ra_sram_128x64 u_buffer (
    .clk        (clk),
    .enable     (buffer_enable),
    .write      (buffer_write),
    .address    (buffer_address),
    .write_data (buffer_write_data),
    .read_data  (buffer_read_data)
  );

  ra_regfile_128x64 u_file (
    .write_clk     (link_clk),
    .write_enable  (file_write_enable),
    .write_address (file_write_address),
    .write_data    (file_write_data),
    .read_clk      (clk),
    .read_enable   (file_read_enable),
    .read_address  (file_read_address),
    .read_data     (file_read_data)
  );

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $error("%s at %0.3f ns", message, $realtime);
      errors++;
    end
  endtask

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  initial begin
    #20000.0;
    $fatal(1, "watchdog expired");
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    four_state = $isunknown(unknown_probe);
    $display("four-state simulation: %0d", four_state);

    // Fill both single-port memories
    $display("single-port writes");
    for (int i = 0; i < 256; i++) begin
      @(negedge clk);
      tracker_enable = 1'b1;
      tracker_write = 1'b1;
      tracker_address = 8'(i);
      tracker_write_data = random_word();
      tracker_model[i] = tracker_write_data;
      buffer_enable = (i < 128);
      buffer_write = 1'b1;
      buffer_address = 7'(i);
      buffer_write_data = random_word();
      if (i < 128) begin
        buffer_model[i] = buffer_write_data;
      end
    end

    // Overwrite a few words whole
    for (int i = 0; i < 16; i++) begin
      @(negedge clk);
      tracker_address = 8'($urandom());
      tracker_write_data = random_word();
      tracker_model[tracker_address] = tracker_write_data;
      buffer_enable = 1'b1;
      buffer_address = 7'($urandom());
      buffer_write_data = random_word();
      buffer_model[buffer_address] = buffer_write_data;
    end

    // Read in random order, with idle cycles between
    $display("single-port reads");
    for (int i = 0; i < 300; i++) begin
      @(negedge clk);
      tracker_write = 1'b0;
      buffer_write = 1'b0;
      tracker_enable = 1'b1;
      buffer_enable = 1'b1;
      tracker_address = 8'($urandom());
      buffer_address = 7'($urandom());
      @(posedge clk);
      #0.1;
      check(tracker_read_data === tracker_model[tracker_address], "tracker SRAM read");
      check(buffer_read_data === buffer_model[buffer_address], "copy-back SRAM read");
      if (i % 3 == 0) begin
        @(negedge clk);
        tracker_enable = 1'b0;
        buffer_enable = 1'b0;
        @(posedge clk);
        #0.1;
        check(!four_state || $isunknown(tracker_read_data), "tracker SRAM read data known after an idle cycle");
        check(!four_state || $isunknown(buffer_read_data), "copy-back SRAM read data known after an idle cycle");
      end
    end

    // Write on the link clock, read on the agent clock
    $display("register file");
    for (int i = 0; i < 128; i++) begin
      @(negedge link_clk);
      file_write_enable = 1'b1;
      file_write_address = 7'(i);
      file_write_data = random_word();
      file_model[i] = file_write_data;
    end
    @(negedge link_clk);
    file_write_enable = 1'b0;
    for (int i = 0; i < 300; i++) begin
      if (i % 4 == 0) begin
        @(negedge link_clk);
        file_write_enable = 1'b1;
        file_write_address = 7'($urandom());
        file_write_data = random_word();
        file_model[file_write_address] = file_write_data;
        @(negedge link_clk);
        file_write_enable = 1'b0;
      end
      @(negedge clk);
      file_read_enable = 1'b1;
      file_read_address = 7'($urandom());
      @(posedge clk);
      #0.1;
      check(file_read_data === file_model[file_read_address], "register file read");
      @(negedge clk);
      file_read_enable = 1'b0;
      @(posedge clk);
      #0.1;
      check(!four_state || $isunknown(file_read_data), "register file read data known after an idle cycle");
    end

    if (errors == 0) begin
      $display("TEST PASS tb_ra_memories");
    end else begin
      $error("TEST FAIL tb_ra_memories: %0d errors", errors);
    end
    $finish;
  end

endmodule
