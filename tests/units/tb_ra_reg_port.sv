// Register port unit test

`timescale 1ns/1ps

module tb_ra_reg_port;

  localparam int TRACKER_ENTRIES = 100;
  localparam realtime CFG_PERIOD = 10.0;
  localparam realtime AGENT_PERIOD = 0.952;
  localparam realtime LINK_PERIOD = 0.714;
  localparam int ACCESS_LIMIT = 16;

  localparam logic [7:0] ADDR_ID               = 8'h00;
  localparam logic [7:0] ADDR_READ_CREDITS     = 8'h04;
  localparam logic [7:0] ADDR_COPYBACK_CREDITS = 8'h08;
  localparam logic [7:0] ADDR_TRACKER_CAP      = 8'h0C;
  localparam logic [7:0] ADDR_STATUS           = 8'h10;
  localparam logic [7:0] ADDR_HOME_ERRORS      = 8'h14;
  localparam logic [7:0] ADDR_READ_ERRORS      = 8'h18;
  localparam logic [7:0] ADDR_FABRIC_ERRORS    = 8'h1C;
  localparam logic [7:0] ADDR_LINK_ERRORS      = 8'h20;

  logic cfg_clk = 1'b0;
  logic agent_clk = 1'b0;
  logic link_clk = 1'b0;
  logic cfg_rst_raw_n = 1'b0;
  logic agent_rst_raw_n = 1'b0;
  logic link_rst_raw_n = 1'b0;

  logic cfg_rst_n;
  logic agent_rst_n;
  logic agent_cfg_rst_n;
  logic link_rst_n;
  logic link_cfg_rst_n;

  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;

  logic [7:0]  cfg_read_credits;
  logic [7:0]  cfg_copyback_credits;
  logic [7:0]  cfg_tracker_cap;
  logic        status_session_open = 1'b0;
  logic        status_link_reset = 1'b0;
  logic [7:0]  status_entries_in_use = '0;
  logic        home_error = 1'b0;
  logic        read_error = 1'b0;
  logic        fabric_error = 1'b0;
  logic        link_error = 1'b0;

  int errors = 0;
  int seed = 1;
  int accesses = 0;
  int longest = 0;
  int period_ps;
  bit slow = 1'b0;
  realtime agent_period = AGENT_PERIOD;
  realtime link_period = LINK_PERIOD;

  // Run the clocks from random phases. A run with slow agent and link
  // clocks shows that each access waits for the other side's answer; the
  // access time limit holds at the specified clocks only.
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if ($value$plusargs("agent_period_ps=%d", period_ps)) begin
      agent_period = period_ps * 0.001;
      slow = 1'b1;
    end
    if ($value$plusargs("link_period_ps=%d", period_ps)) begin
      link_period = period_ps * 0.001;
      slow = 1'b1;
    end
    #($urandom_range(9999, 0) * 0.001);
    forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
  end

  initial begin
    #0.001;
    #($urandom_range(999, 0) * 0.001);
    forever #(agent_period / 2.0) agent_clk = ~agent_clk;
  end

  initial begin
    #0.001;
    #($urandom_range(999, 0) * 0.001);
    forever #(link_period / 2.0) link_clk = ~link_clk;
  end

  // Reset synchronizers, as the top connects them
  ra_reset_sync u_cfg_rst_sync (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_raw_n),
    .rst_sync_n (cfg_rst_n)
  );

  ra_reset_sync u_agent_rst_sync (
    .clk        (agent_clk),
    .rst_n      (agent_rst_raw_n),
    .rst_sync_n (agent_rst_n)
  );

  ra_reset_sync u_agent_cfg_rst_sync (
    .clk        (agent_clk),
    .rst_n      (cfg_rst_raw_n),
    .rst_sync_n (agent_cfg_rst_n)
  );

  ra_reset_sync u_link_rst_sync (
    .clk        (link_clk),
    .rst_n      (agent_rst_raw_n && link_rst_raw_n),
    .rst_sync_n (link_rst_n)
  );

  ra_reset_sync u_link_cfg_rst_sync (
    .clk        (link_clk),
    .rst_n      (cfg_rst_raw_n),
    .rst_sync_n (link_cfg_rst_n)
  );

  ra_reg_port #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) dut (
    .cfg_clk               (cfg_clk),
    .cfg_rst_n             (cfg_rst_n),
    .reg_req               (reg_req),
    .reg_ack               (reg_ack),
    .reg_write             (reg_write),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_rdata             (reg_rdata),
    .agent_clk             (agent_clk),
    .agent_rst_n           (agent_rst_n),
    .agent_cfg_rst_n       (agent_cfg_rst_n),
    .cfg_read_credits      (cfg_read_credits),
    .cfg_copyback_credits  (cfg_copyback_credits),
    .cfg_tracker_cap       (cfg_tracker_cap),
    .status_session_open   (status_session_open),
    .status_link_reset     (status_link_reset),
    .status_entries_in_use (status_entries_in_use),
    .home_error            (home_error),
    .read_error            (read_error),
    .fabric_error          (fabric_error),
    .link_clk              (link_clk),
    .link_rst_n            (link_rst_n),
    .link_cfg_rst_n        (link_cfg_rst_n),
    .link_error            (link_error)
  );

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $error("%s at %0.3f ns", message, $realtime);
      errors++;
    end
  endtask

  // Hold reg_ack low in a register-port reset
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      check(reg_ack === 1'b0, "reg_ack high in reset");
    end
  end

  // Run one four-phase access and time it in cfg_clk cycles
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] read_data);
    int cycles;
    @(posedge cfg_clk);
    #1.0;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      #0.01;
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 4 * ACCESS_LIMIT);
    check(cycles <= (slow ? 4 * ACCESS_LIMIT - 1 : ACCESS_LIMIT), $sformatf("access to 0x%02h took %0d cycles", address, cycles));
    if (cycles > longest) begin
      longest = cycles;
    end
    accesses++;
    read_data = reg_rdata;
    #1.0;
    reg_req = 1'b0;
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      #0.01;
      cycles++;
    end while (reg_ack !== 1'b0 && cycles < 4 * ACCESS_LIMIT);
    check(cycles == 1, $sformatf("reg_ack fell %0d cycles after reg_req", cycles));
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    access(1'b0, address, 32'd0, value);
    check(value === expected, $sformatf("%s read 0x%08h, expected 0x%08h", name, value, expected));
  endtask

  // Pulse error inputs a given number of times
  task automatic pulse_agent(input int home, input int read, input int fabric);
    int total;
    total = home;
    if (read > total) begin
      total = read;
    end
    if (fabric > total) begin
      total = fabric;
    end
    for (int i = 0; i < total; i++) begin
      @(posedge agent_clk);
      #0.05;
      home_error = (i < home);
      read_error = (i < read);
      fabric_error = (i < fabric);
    end
    @(posedge agent_clk);
    #0.05;
    home_error = 1'b0;
    read_error = 1'b0;
    fabric_error = 1'b0;
  endtask

  task automatic pulse_link(input int count);
    for (int i = 0; i < count; i++) begin
      @(posedge link_clk);
      #0.05;
      link_error = 1'b1;
    end
    @(posedge link_clk);
    #0.05;
    link_error = 1'b0;
  endtask

  // Random error traffic for the reset runs
  bit noise = 1'b0;

  always @(posedge agent_clk) begin
    if (noise) begin
      home_error <= ($urandom_range(3, 0) == 0);
      read_error <= ($urandom_range(3, 0) == 0);
      fabric_error <= ($urandom_range(3, 0) == 0);
    end
  end

  always @(posedge link_clk) begin
    if (noise) begin
      link_error <= ($urandom_range(3, 0) == 0);
    end
  end

  task automatic stop_noise();
    noise = 1'b0;
    #5.0;
    home_error = 1'b0;
    read_error = 1'b0;
    fabric_error = 1'b0;
    link_error = 1'b0;
    #5.0;
  endtask

  task automatic check_agent_values(input logic [7:0] read_credits, input logic [7:0] copyback_credits, input logic [7:0] cap, input string when);
    check(cfg_read_credits === read_credits, $sformatf("%s: cfg_read_credits %0d, expected %0d", when, cfg_read_credits, read_credits));
    check(cfg_copyback_credits === copyback_credits, $sformatf("%s: cfg_copyback_credits %0d, expected %0d", when, cfg_copyback_credits, copyback_credits));
    check(cfg_tracker_cap === cap, $sformatf("%s: cfg_tracker_cap %0d, expected %0d", when, cfg_tracker_cap, cap));
  endtask

  initial begin
    #40000.0;
    $fatal(1, "watchdog expired");
  end

  initial begin
    logic [31:0] value;

    // Release every reset together
    $display("reset values");
    #60.0;
    cfg_rst_raw_n = 1'b1;
    agent_rst_raw_n = 1'b1;
    link_rst_raw_n = 1'b1;
    expect_register(ADDR_ID, 32'h5652_0001, "ID");
    expect_register(ADDR_READ_CREDITS, 32'd64, "READ_CREDITS");
    expect_register(ADDR_COPYBACK_CREDITS, 32'd64, "COPYBACK_CREDITS");
    expect_register(ADDR_TRACKER_CAP, TRACKER_ENTRIES, "TRACKER_CAP");
    expect_register(ADDR_STATUS, 32'd0, "STATUS");
    expect_register(ADDR_HOME_ERRORS, 32'd0, "HOME_ERRORS");
    expect_register(ADDR_READ_ERRORS, 32'd0, "READ_ERRORS");
    expect_register(ADDR_FABRIC_ERRORS, 32'd0, "FABRIC_ERRORS");
    expect_register(ADDR_LINK_ERRORS, 32'd0, "LINK_ERRORS");
    check_agent_values(8'd64, 8'd64, 8'(TRACKER_ENTRIES), "after reset");

    // Unlisted addresses read zero and ignore writes
    $display("unlisted addresses");
    expect_register(8'h01, 32'd0, "address 0x01");
    expect_register(8'h24, 32'd0, "address 0x24");
    expect_register(8'hFC, 32'd0, "address 0xFC");
    write_register(8'h24, 32'hFFFF_FFFF);
    write_register(8'h05, 32'd3);
    write_register(ADDR_ID, 32'd0);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_register(ADDR_ID, 32'h5652_0001, "ID after a write");
    expect_register(ADDR_READ_CREDITS, 32'd64, "READ_CREDITS after unlisted writes");
    expect_register(8'h24, 32'd0, "address 0x24 after a write");

    // Store values, clamped to their ranges, and pass them to the agent
    // before the access ends
    $display("configuration writes");
    write_register(ADDR_READ_CREDITS, 32'd10);
    check_agent_values(8'd10, 8'd64, 8'(TRACKER_ENTRIES), "at reg_ack of READ_CREDITS");
    expect_register(ADDR_READ_CREDITS, 32'd10, "READ_CREDITS");
    write_register(ADDR_READ_CREDITS, 32'd0);
    expect_register(ADDR_READ_CREDITS, 32'd1, "READ_CREDITS written 0");
    write_register(ADDR_READ_CREDITS, 32'd129);
    expect_register(ADDR_READ_CREDITS, 32'd128, "READ_CREDITS written 129");
    write_register(ADDR_READ_CREDITS, 32'hFFFF_FF05);
    expect_register(ADDR_READ_CREDITS, 32'd128, "READ_CREDITS written 0xFFFFFF05");
    write_register(ADDR_READ_CREDITS, 32'd128);
    expect_register(ADDR_READ_CREDITS, 32'd128, "READ_CREDITS written 128");
    write_register(ADDR_COPYBACK_CREDITS, 32'd77);
    check_agent_values(8'd128, 8'd77, 8'(TRACKER_ENTRIES), "at reg_ack of COPYBACK_CREDITS");
    write_register(ADDR_COPYBACK_CREDITS, 32'd1000);
    expect_register(ADDR_COPYBACK_CREDITS, 32'd128, "COPYBACK_CREDITS written 1000");
    write_register(ADDR_COPYBACK_CREDITS, 32'd1);
    expect_register(ADDR_COPYBACK_CREDITS, 32'd1, "COPYBACK_CREDITS written 1");
    write_register(ADDR_TRACKER_CAP, 32'd500);
    expect_register(ADDR_TRACKER_CAP, TRACKER_ENTRIES, "TRACKER_CAP written 500");
    write_register(ADDR_TRACKER_CAP, 32'd0);
    expect_register(ADDR_TRACKER_CAP, 32'd1, "TRACKER_CAP written 0");
    write_register(ADDR_TRACKER_CAP, 32'd48);
    check_agent_values(8'd128, 8'd1, 8'd48, "at reg_ack of TRACKER_CAP");
    write_register(ADDR_READ_CREDITS, 32'd20);
    write_register(ADDR_COPYBACK_CREDITS, 32'd30);
    check_agent_values(8'd20, 8'd30, 8'd48, "programmed");

    // Status fields
    $display("status");
    status_session_open = 1'b1;
    status_entries_in_use = 8'h5A;
    expect_register(ADDR_STATUS, 32'h0000_5A01, "STATUS open");
    status_link_reset = 1'b1;
    status_session_open = 1'b0;
    status_entries_in_use = 8'hA5;
    expect_register(ADDR_STATUS, 32'h0001_A500, "STATUS link in reset");
    status_link_reset = 1'b0;
    status_entries_in_use = 8'h00;

    // Count, read and clear each error counter
    $display("error counters");
    pulse_agent(5, 9, 3);
    pulse_link(7);
    expect_register(ADDR_HOME_ERRORS, 32'd5, "HOME_ERRORS");
    expect_register(ADDR_READ_ERRORS, 32'd9, "READ_ERRORS");
    expect_register(ADDR_FABRIC_ERRORS, 32'd3, "FABRIC_ERRORS");
    expect_register(ADDR_LINK_ERRORS, 32'd7, "LINK_ERRORS");
    write_register(ADDR_READ_ERRORS, 32'd1234);
    expect_register(ADDR_READ_ERRORS, 32'd0, "READ_ERRORS after a clear");
    expect_register(ADDR_HOME_ERRORS, 32'd5, "HOME_ERRORS after clearing READ_ERRORS");
    expect_register(ADDR_FABRIC_ERRORS, 32'd3, "FABRIC_ERRORS after clearing READ_ERRORS");
    write_register(ADDR_LINK_ERRORS, 32'd0);
    expect_register(ADDR_LINK_ERRORS, 32'd0, "LINK_ERRORS after a clear");
    pulse_link(2);
    expect_register(ADDR_LINK_ERRORS, 32'd2, "LINK_ERRORS after a clear and two errors");
    write_register(ADDR_HOME_ERRORS, 32'd0);
    write_register(ADDR_FABRIC_ERRORS, 32'd0);
    expect_register(ADDR_HOME_ERRORS, 32'd0, "HOME_ERRORS after a clear");
    expect_register(ADDR_FABRIC_ERRORS, 32'd0, "FABRIC_ERRORS after a clear");
    check_agent_values(8'd20, 8'd30, 8'd48, "after counter accesses");

    // Stop at all ones
    $display("saturation");
    @(posedge agent_clk);
    force dut.home_errors = 32'hFFFF_FFFD;
    force dut.fabric_errors = 32'hFFFF_FFFE;
    @(posedge agent_clk);
    #0.05;
    release dut.home_errors;
    release dut.fabric_errors;
    @(posedge link_clk);
    force dut.link_errors = 32'hFFFF_FFFF;
    @(posedge link_clk);
    #0.05;
    release dut.link_errors;
    pulse_agent(6, 0, 6);
    pulse_link(3);
    expect_register(ADDR_HOME_ERRORS, 32'hFFFF_FFFF, "HOME_ERRORS saturated");
    expect_register(ADDR_FABRIC_ERRORS, 32'hFFFF_FFFF, "FABRIC_ERRORS saturated");
    expect_register(ADDR_LINK_ERRORS, 32'hFFFF_FFFF, "LINK_ERRORS saturated");
    write_register(ADDR_HOME_ERRORS, 32'd0);
    write_register(ADDR_FABRIC_ERRORS, 32'd0);
    write_register(ADDR_LINK_ERRORS, 32'd0);
    pulse_agent(2, 4, 1);
    expect_register(ADDR_HOME_ERRORS, 32'd2, "HOME_ERRORS before the agent reset");

    // Agent reset alone, in mid-traffic: accesses still end in time, the
    // registers keep their values and reach the agent again
    $display("agent reset");
    noise = 1'b1;
    #($urandom_range(20000, 0) * 0.001);
    agent_rst_raw_n = 1'b0;
    #5.0;
    status_link_reset = 1'b1;
    expect_register(ADDR_STATUS, 32'h0001_0000, "STATUS in agent reset");
    expect_register(ADDR_HOME_ERRORS, 32'd0, "HOME_ERRORS in agent reset");
    expect_register(ADDR_LINK_ERRORS, 32'd0, "LINK_ERRORS in agent reset");
    expect_register(ADDR_READ_CREDITS, 32'd20, "READ_CREDITS in agent reset");
    write_register(ADDR_TRACKER_CAP, 32'd60);
    check_agent_values(8'd20, 8'd30, 8'd60, "at reg_ack of TRACKER_CAP in agent reset");
    #40.0;
    stop_noise();
    agent_rst_raw_n = 1'b1;
    status_link_reset = 1'b0;
    expect_register(ADDR_HOME_ERRORS, 32'd0, "HOME_ERRORS right after the agent reset");
    check_agent_values(8'd20, 8'd30, 8'd60, "after the agent reset");
    expect_register(ADDR_TRACKER_CAP, 32'd60, "TRACKER_CAP after the agent reset");
    pulse_agent(3, 1, 2);
    expect_register(ADDR_HOME_ERRORS, 32'd3, "HOME_ERRORS after the agent reset");
    expect_register(ADDR_READ_ERRORS, 32'd1, "READ_ERRORS after the agent reset");

    // Agent reset while an access waits on the agent side
    $display("agent reset during an access");
    pulse_agent(0, 0, 7);
    fork
      begin
        expect_register(ADDR_FABRIC_ERRORS, 32'd0, "FABRIC_ERRORS read across an agent reset");
      end
      begin
        @(posedge cfg_clk);
        #1.5;
        agent_rst_raw_n = 1'b0;
      end
    join
    #40.0;
    agent_rst_raw_n = 1'b1;
    expect_register(ADDR_READ_CREDITS, 32'd20, "READ_CREDITS after the second agent reset");
    check_agent_values(8'd20, 8'd30, 8'd60, "after the second agent reset");

    // Link reset alone
    $display("link reset");
    pulse_agent(4, 0, 0);
    pulse_link(5);
    expect_register(ADDR_LINK_ERRORS, 32'd5, "LINK_ERRORS before the link reset");
    noise = 1'b1;
    #($urandom_range(20000, 0) * 0.001);
    link_rst_raw_n = 1'b0;
    #3.0;
    expect_register(ADDR_LINK_ERRORS, 32'd0, "LINK_ERRORS in link reset");
    #40.0;
    stop_noise();
    link_rst_raw_n = 1'b1;
    expect_register(ADDR_LINK_ERRORS, 32'd0, "LINK_ERRORS right after the link reset");
    pulse_link(6);
    expect_register(ADDR_LINK_ERRORS, 32'd6, "LINK_ERRORS after the link reset");
    write_register(ADDR_HOME_ERRORS, 32'd0);
    pulse_agent(4, 0, 0);
    expect_register(ADDR_HOME_ERRORS, 32'd4, "HOME_ERRORS across the link reset");

    // Register-port reset alone: the registers go back to their reset
    // values in both domains, and the counters keep counting
    $display("register-port reset");
    cfg_rst_raw_n = 1'b0;
    fork
      begin
        #2.0;
        reg_req = 1'b1;
        reg_write = 1'b0;
        reg_addr = ADDR_ID;
        #40.0;
        check(reg_ack === 1'b0, "access taken in a register-port reset");
        reg_req = 1'b0;
      end
    join
    #2.0;
    cfg_rst_raw_n = 1'b1;
    expect_register(ADDR_READ_CREDITS, 32'd64, "READ_CREDITS after the register-port reset");
    expect_register(ADDR_TRACKER_CAP, TRACKER_ENTRIES, "TRACKER_CAP after the register-port reset");
    check_agent_values(8'd64, 8'd64, 8'(TRACKER_ENTRIES), "after the register-port reset");
    expect_register(ADDR_HOME_ERRORS, 32'd4, "HOME_ERRORS after the register-port reset");
    expect_register(ADDR_LINK_ERRORS, 32'd6, "LINK_ERRORS after the register-port reset");

    // Every reset together, with an access as soon as they end
    $display("all resets");
    write_register(ADDR_READ_CREDITS, 32'd33);
    noise = 1'b1;
    #($urandom_range(20000, 0) * 0.001);
    cfg_rst_raw_n = 1'b0;
    agent_rst_raw_n = 1'b0;
    link_rst_raw_n = 1'b0;
    #40.0;
    stop_noise();
    cfg_rst_raw_n = 1'b1;
    agent_rst_raw_n = 1'b1;
    link_rst_raw_n = 1'b1;
    expect_register(ADDR_STATUS, 32'd0, "STATUS after all resets");
    expect_register(ADDR_READ_CREDITS, 32'd64, "READ_CREDITS after all resets");
    check_agent_values(8'd64, 8'd64, 8'(TRACKER_ENTRIES), "after all resets");
    expect_register(ADDR_HOME_ERRORS, 32'd0, "HOME_ERRORS after all resets");
    expect_register(ADDR_LINK_ERRORS, 32'd0, "LINK_ERRORS after all resets");

    $display("%0d accesses, the longest %0d cfg_clk cycles", accesses, longest);
    if (errors == 0) begin
      $display("TEST PASS tb_ra_reg_port");
    end else begin
      $error("TEST FAIL tb_ra_reg_port: %0d errors", errors);
    end
    $finish;
  end

endmodule
