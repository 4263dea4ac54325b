// Clock controller unit test

`timescale 1ns/1ps

module tb_ra_occ;

  localparam int CHAIN = 23;
  localparam int AGENT_WAIT = 11;
  localparam int LINK_WAIT = 15;
  localparam realtime AGENT_PERIOD = 0.952;
  localparam realtime LINK_PERIOD = 0.714;
  localparam realtime SCAN_PERIOD = 10.0;
  localparam realtime CFG_PERIOD = 10.0;
  localparam logic [CHAIN-1:0] AGENT_MIX = 23'h5A_3C96;
  localparam logic [CHAIN-1:0] LINK_MIX = 23'h21_7E0D;

  logic agent_pll = 1'b0;
  logic link_pll = 1'b0;
  logic scan_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic agent_rst_n = 1'b1;
  logic link_rst_n = 1'b1;
  logic scan_in = 1'b0;
  logic clocks_on = 1'b0;

  wire agent_clk;
  wire link_clk;
  wire register_clk;

  int errors = 0;
  int seed = 1;

  // Run the free clocks from random phases
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #($urandom_range(999, 0) * 0.001);
    clocks_on = 1'b1;
    forever #(AGENT_PERIOD / 2.0) agent_pll = ~agent_pll;
  end

  initial begin
    #($urandom_range(999, 0) * 0.001);
    forever #(LINK_PERIOD / 2.0) link_pll = ~link_pll;
  end

  initial begin
    #($urandom_range(999, 0) * 0.001);
    forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
  end

  // Devices under test
  ra_occ #(
    .WAIT_CYCLES (AGENT_WAIT)
  ) u_occ_agent (
    .pll_clk   (agent_pll),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .rst_n     (agent_rst_n),
    .clk_out   (agent_clk)
  );

  ra_occ #(
    .WAIT_CYCLES (LINK_WAIT)
  ) u_occ_link (
    .pll_clk   (link_pll),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .rst_n     (link_rst_n),
    .clk_out   (link_clk)
  );

  ra_clock_switch u_switch (
    .cfg_clk   (cfg_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (register_clk)
  );

  // Scan chains on each clock, with a capture function
  logic [CHAIN-1:0] agent_chain;
  logic [CHAIN-1:0] link_chain;

  function automatic logic [CHAIN-1:0] capture(input logic [CHAIN-1:0] value, input logic [CHAIN-1:0] mix);
    return {value[CHAIN-2:0], value[CHAIN-1]} ^ mix;
  endfunction

  always @(posedge agent_clk) begin
    if (scan_en) begin
      agent_chain <= {agent_chain[CHAIN-2:0], scan_in};
    end else begin
      agent_chain <= capture(agent_chain, AGENT_MIX);
    end
  end

  always @(posedge link_clk) begin
    if (scan_en) begin
      link_chain <= {link_chain[CHAIN-2:0], scan_in};
    end else begin
      link_chain <= capture(link_chain, LINK_MIX);
    end
  end

  // Count edges of each clock
  int agent_edges = 0;
  int link_edges = 0;
  int register_edges = 0;
  realtime agent_rise [$];
  realtime link_rise [$];

  always @(posedge agent_clk) begin
    agent_edges++;
    agent_rise.push_back($realtime);
  end

  always @(posedge link_clk) begin
    link_edges++;
    link_rise.push_back($realtime);
  end

  always @(posedge register_clk) begin
    register_edges++;
  end

  // Flag any runt phase of a controlled clock
  realtime agent_last_rise = -1.0;
  realtime agent_last_fall = -1.0;
  realtime link_last_rise = -1.0;
  realtime link_last_fall = -1.0;

  always @(agent_clk) begin
    if (agent_clk === 1'b1) begin
      if (agent_last_fall >= 0.0 && $realtime - agent_last_fall < 0.45 * AGENT_PERIOD) begin
        $error("agent clock low phase of %0.3f ns at %0.3f ns", $realtime - agent_last_fall, $realtime);
        errors++;
      end
      agent_last_rise = $realtime;
    end else if (agent_clk === 1'b0) begin
      if (agent_last_rise >= 0.0 && $realtime - agent_last_rise < 0.45 * AGENT_PERIOD) begin
        $error("agent clock high phase of %0.3f ns at %0.3f ns", $realtime - agent_last_rise, $realtime);
        errors++;
      end
      agent_last_fall = $realtime;
    end else if (clocks_on && agent_rst_n) begin
      $error("agent clock unknown at %0.3f ns", $realtime);
      errors++;
    end
  end

  always @(link_clk) begin
    if (link_clk === 1'b1) begin
      if (link_last_fall >= 0.0 && $realtime - link_last_fall < 0.45 * LINK_PERIOD) begin
        $error("link clock low phase of %0.3f ns at %0.3f ns", $realtime - link_last_fall, $realtime);
        errors++;
      end
      link_last_rise = $realtime;
    end else if (link_clk === 1'b0) begin
      if (link_last_rise >= 0.0 && $realtime - link_last_rise < 0.45 * LINK_PERIOD) begin
        $error("link clock high phase of %0.3f ns at %0.3f ns", $realtime - link_last_rise, $realtime);
        errors++;
      end
      link_last_fall = $realtime;
    end else if (clocks_on && link_rst_n) begin
      $error("link clock unknown at %0.3f ns", $realtime);
      errors++;
    end
  end

  // Check that the two sides of a switch are never open together
  always @(u_occ_agent.pll_gated_clk or u_occ_agent.scan_gated_clk) begin
    if (u_occ_agent.pll_gated_clk === 1'b1 && u_occ_agent.scan_gated_clk === 1'b1) begin
      $error("agent controller passes both clocks at %0.3f ns", $realtime);
      errors++;
    end
  end

  always @(u_occ_link.pll_gated_clk or u_occ_link.scan_gated_clk) begin
    if (u_occ_link.pll_gated_clk === 1'b1 && u_occ_link.scan_gated_clk === 1'b1) begin
      $error("link controller passes both clocks at %0.3f ns", $realtime);
      errors++;
    end
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  task automatic clear_counts();
    agent_edges = 0;
    link_edges = 0;
    register_edges = 0;
    agent_rise.delete();
    link_rise.delete();
  endtask

  // Pulse scan_clk once per bit, from a stopped low clock
  task automatic shift(input int count, input logic [CHAIN-1:0] pattern, output logic [CHAIN-1:0] agent_out, output logic [CHAIN-1:0] link_out);
    for (int i = 0; i < count; i++) begin
      agent_out[CHAIN-1-i] = agent_chain[CHAIN-1];
      link_out[CHAIN-1-i] = link_chain[CHAIN-1];
      scan_in = pattern[CHAIN-1-i];
      #(SCAN_PERIOD / 4.0);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 4.0);
    end
  endtask

  // Run one load, capture and unload, with scan_en falling at a random phase
  task automatic load_capture_unload(input int round);
    logic [CHAIN-1:0] pattern;
    logic [CHAIN-1:0] next_pattern;
    logic [CHAIN-1:0] agent_out;
    logic [CHAIN-1:0] link_out;
    realtime fall_time;
    realtime gap;

    pattern = CHAIN'($urandom());
    next_pattern = CHAIN'($urandom());

    $display("round %0d: load", round);
    clear_counts();
    scan_en = 1'b1;
    #(SCAN_PERIOD);
    shift(CHAIN, pattern, agent_out, link_out);
    check(agent_edges == CHAIN, $sformatf("load: %0d agent edges for %0d bits", agent_edges, CHAIN));
    check(link_edges == CHAIN, $sformatf("load: %0d link edges for %0d bits", link_edges, CHAIN));
    check(register_edges == CHAIN, $sformatf("load: %0d register-port edges for %0d bits", register_edges, CHAIN));
    check(agent_chain === pattern, "load: agent chain does not hold the pattern");
    check(link_chain === pattern, "load: link chain does not hold the pattern");

    $display("round %0d: capture", round);
    #($urandom_range(4000, 100) * 0.001);
    clear_counts();
    scan_en = 1'b0;
    fall_time = $realtime;

    // Pulse scan_clk while scan_en is low: only the register-port clock
    // may pass it
    #3.0;
    repeat (12) begin
      #(SCAN_PERIOD / 4.0);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 4.0);
    end
    #77.0;
    check(agent_edges == 2, $sformatf("capture: %0d agent pulses", agent_edges));
    check(link_edges == 2, $sformatf("capture: %0d link pulses", link_edges));
    check(register_edges == 12, $sformatf("capture: %0d register-port pulses for 12 scan_clk pulses", register_edges));
    if (agent_rise.size() == 2) begin
      gap = agent_rise[0] - fall_time;
      check(gap >= 10.0, $sformatf("capture: first agent pulse %0.3f ns after scan_en fell", gap));
      check(gap > (AGENT_WAIT + 2) * AGENT_PERIOD - 0.002 && gap <= (AGENT_WAIT + 3) * AGENT_PERIOD + 0.002, $sformatf("capture: agent wait of %0.3f ns", gap));
      check(agent_rise[1] - agent_rise[0] > AGENT_PERIOD - 0.002 && agent_rise[1] - agent_rise[0] < AGENT_PERIOD + 0.002, "capture: agent pulses not one period apart");
      $display("round %0d: agent pulses %0.3f ns after scan_en fell, %0.3f ns apart", round, gap, agent_rise[1] - agent_rise[0]);
    end
    if (link_rise.size() == 2) begin
      gap = link_rise[0] - fall_time;
      check(gap >= 10.0, $sformatf("capture: first link pulse %0.3f ns after scan_en fell", gap));
      check(gap > (LINK_WAIT + 2) * LINK_PERIOD - 0.002 && gap <= (LINK_WAIT + 3) * LINK_PERIOD + 0.002, $sformatf("capture: link wait of %0.3f ns", gap));
      check(link_rise[1] - link_rise[0] > LINK_PERIOD - 0.002 && link_rise[1] - link_rise[0] < LINK_PERIOD + 0.002, "capture: link pulses not one period apart");
      $display("round %0d: link pulses %0.3f ns after scan_en fell, %0.3f ns apart", round, gap, link_rise[1] - link_rise[0]);
    end

    $display("round %0d: unload", round);
    clear_counts();
    scan_en = 1'b1;
    #(SCAN_PERIOD);
    shift(CHAIN, next_pattern, agent_out, link_out);
    check(agent_edges == CHAIN, $sformatf("unload: %0d agent edges for %0d bits", agent_edges, CHAIN));
    check(link_edges == CHAIN, $sformatf("unload: %0d link edges for %0d bits", link_edges, CHAIN));
    check(agent_out === capture(capture(pattern, AGENT_MIX), AGENT_MIX), "unload: agent chain did not capture twice");
    check(link_out === capture(capture(pattern, LINK_MIX), LINK_MIX), "unload: link chain did not capture twice");
  endtask

  // Watchdog
  initial begin
    #20000.0;
    $fatal(1, "watchdog expired");
  end

  initial begin
    // Power up with every controller flop at one and no reset
    $display("power-up with the controller flops at one");
    force u_occ_agent.u_test_mode_sync.stage_reset_flop = '1;
    force u_occ_agent.u_scan_en_sync.stage_reset_flop = '1;
    force u_occ_agent.armed_reset_flop = 1'b1;
    force u_occ_agent.capture_reset_flop = 1'b1;
    force u_occ_agent.count_reset_flop = '1;
    force u_occ_link.u_test_mode_sync.stage_reset_flop = '1;
    force u_occ_link.u_scan_en_sync.stage_reset_flop = '1;
    force u_occ_link.armed_reset_flop = 1'b1;
    force u_occ_link.capture_reset_flop = 1'b1;
    force u_occ_link.count_reset_flop = '1;
    #0.001;
    release u_occ_agent.u_test_mode_sync.stage_reset_flop;
    release u_occ_agent.u_scan_en_sync.stage_reset_flop;
    release u_occ_agent.armed_reset_flop;
    release u_occ_agent.capture_reset_flop;
    release u_occ_agent.count_reset_flop;
    release u_occ_link.u_test_mode_sync.stage_reset_flop;
    release u_occ_link.u_scan_en_sync.stage_reset_flop;
    release u_occ_link.armed_reset_flop;
    release u_occ_link.capture_reset_flop;
    release u_occ_link.count_reset_flop;
    #(5.0 * AGENT_PERIOD + 1.0);
    clear_counts();
    #(20.0 * AGENT_PERIOD);
    check(agent_edges == 20, $sformatf("power-up: %0d agent edges in 20 periods", agent_edges));
    check(link_edges >= 26, $sformatf("power-up: %0d link edges", link_edges));

    // Keep the PLL clocks running through a functional reset
    $display("functional reset");
    agent_rst_n = 1'b0;
    link_rst_n = 1'b0;
    #1.0;
    clear_counts();
    #(40.0 * AGENT_PERIOD);
    check(agent_edges == 40, $sformatf("functional reset: %0d agent edges in 40 periods", agent_edges));
    check(link_edges >= 53, $sformatf("functional reset: %0d link edges", link_edges));
    check(register_edges >= 3, $sformatf("functional reset: %0d register-port edges", register_edges));

    // Enter test mode under reset; the PLL sides close
    $display("enter test mode");
    test_mode = 1'b1;
    scan_en = 1'b1;
    #50.0;
    clear_counts();
    #50.0;
    check(agent_edges == 0, $sformatf("test mode in reset: %0d agent edges", agent_edges));
    check(link_edges == 0, $sformatf("test mode in reset: %0d link edges", link_edges));
    agent_rst_n = 1'b1;
    link_rst_n = 1'b1;
    #50.0;
    clear_counts();
    #50.0;
    check(agent_edges == 0, $sformatf("test mode: %0d agent edges with scan_clk stopped", agent_edges));
    check(link_edges == 0, $sformatf("test mode: %0d link edges with scan_clk stopped", link_edges));

    // Load, capture and unload
    for (int round = 0; round < 4; round++) begin
      load_capture_unload(round);
    end

    // Stay closed while scan_en stays low
    $display("no capture without a new shift");
    scan_en = 1'b0;
    #300.0;
    clear_counts();
    #300.0;
    check(agent_edges == 0, $sformatf("idle capture: %0d agent edges", agent_edges));
    check(link_edges == 0, $sformatf("idle capture: %0d link edges", link_edges));

    // Return to functional mode under reset
    $display("leave test mode");
    agent_rst_n = 1'b0;
    link_rst_n = 1'b0;
    #5.0;
    test_mode = 1'b0;
    #20.0;
    clear_counts();
    #(40.0 * AGENT_PERIOD);
    check(agent_edges == 40, $sformatf("functional again: %0d agent edges in 40 periods", agent_edges));
    check(link_edges >= 53, $sformatf("functional again: %0d link edges", link_edges));
    check(register_edges >= 3, $sformatf("functional again: %0d register-port edges", register_edges));
    agent_rst_n = 1'b1;
    link_rst_n = 1'b1;
    #50.0;

    if (errors == 0) begin
      $display("TEST PASS tb_ra_occ");
    end else begin
      $error("TEST FAIL tb_ra_occ: %0d errors", errors);
    end
    $finish;
  end

endmodule
