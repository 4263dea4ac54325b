// Control outputs known after reset

`timescale 1ns/1ps

module tb_reset_x;

  localparam real CFG_PERIOD = 10.0;
  localparam real RESET_LENGTH = 40.0;
  localparam real RUN_LENGTH = 300.0;

  // A control output must be known from this edge of its clock after the
  // assertion of a reset that starts from an unknown state
  localparam int KNOWN_EDGE = 4;

  // The fabric outputs stay low for this many agent cycles after the
  // release of agent_rst_n
  localparam int FABRIC_HOLD_CYCLES = 4;

  localparam int OUTPUTS = 7;
  localparam string NAMES [OUTPUTS] = '{"fab_req_ready", "fab_wdat_ready", "fab_rdat_valid",
                                        "fab_snp_valid", "fab_srsp_ready", "lnk_tx_valid", "reg_ack"};
  localparam int AGENT = 0;
  localparam int LINK = 1;
  localparam int CFG = 2;
  localparam int DOMAIN [OUTPUTS] = '{AGENT, AGENT, AGENT, AGENT, AGENT, LINK, CFG};

  `include "tb_ports.svh"
  `include "tb_periods.svh"

  wire [OUTPUTS-1:0] controls = {reg_ack, lnk_tx_valid, fab_srsp_ready, fab_snp_valid,
                                 fab_rdat_valid, fab_wdat_ready, fab_req_ready};
  wire [2:0] clocks = {cfg_clk, link_clk, agent_clk};

  bit checking [3];
  int edges [3];
  int asserted_edge [3];
  int released_edge [3];
  int first_known [OUTPUTS];
  int unknowns [OUTPUTS];
  int high_in_reset [OUTPUTS];
  int sessions;
  int errors;

  initial begin
    read_periods();
    forever begin
      #((agent_period_ps / 2) * 1ps) agent_clk = 1'b1;
      #((agent_period_ps - agent_period_ps / 2) * 1ps) agent_clk = 1'b0;
    end
  end
  initial begin
    read_periods();
    forever begin
      #((link_period_ps / 2) * 1ps) link_clk = 1'b1;
      #((link_period_ps - link_period_ps / 2) * 1ps) link_clk = 1'b0;
    end
  end
  always #(CFG_PERIOD / 2) cfg_clk = !cfg_clk;

  // Tell whether an output's domain is in reset, which for the fabric
  // outputs lasts a few cycles past the release
  function automatic bit in_reset(int domain);
    case (domain)
      AGENT: return !agent_rst_n || edges[AGENT] - released_edge[AGENT] <= FABRIC_HOLD_CYCLES;
      LINK: return !agent_rst_n || !link_rst_n;
      default: return !cfg_rst_n;
    endcase
  endfunction

  // Sample each output in the middle of its clock's cycle
  for (genvar domain = 0; domain < 3; domain++) begin : g_domain
    always @(posedge clocks[domain]) begin
      edges[domain]++;
    end

    always @(negedge clocks[domain]) begin
      for (int index = 0; index < OUTPUTS; index++) begin
        if (DOMAIN[index] != domain) begin
          continue;
        end
        if (first_known[index] < 0 && !$isunknown(controls[index])) begin
          first_known[index] = edges[domain];
        end
        if (!checking[domain] && edges[domain] < KNOWN_EDGE) begin
          continue;
        end
        if ($isunknown(controls[index])) begin
          unknowns[index]++;
          if (unknowns[index] <= 5) begin
            $display("%t %s is %b", $realtime, NAMES[index], controls[index]);
          end
        end else if (in_reset(domain) && controls[index] && edges[domain] - asserted_edge[domain] >= KNOWN_EDGE) begin
          high_in_reset[index]++;
          if (high_in_reset[index] <= 5) begin
            $display("%t %s is high in reset", $realtime, NAMES[index]);
          end
        end
      end
    end
  end

  // Answer SessionStart with SessionAck, so a session opens after each reset
  always @(posedge link_clk) begin
    lnk_rx_valid <= 1'b0;
    lnk_rx_flit <= '0;
    if (link_rst_n && lnk_tx_valid === 1'b1 && lnk_tx_flit[3:0] === 4'h5) begin
      lnk_rx_valid <= 1'b1;
      lnk_rx_flit[3:0] <= 4'h8;
    end
  end

  always @(posedge fab_req_ready) begin
    sessions++;
  end

  // Assert one or more resets for their minimum length, then run
  task automatic reset_and_run(string label, bit agent, bit link, bit cfg);
    $display("%t %s reset for %0.1f ns", $realtime, label, RESET_LENGTH);
    if (agent || link) asserted_edge[LINK] = edges[LINK];
    if (agent) asserted_edge[AGENT] = edges[AGENT];
    if (cfg) asserted_edge[CFG] = edges[CFG];
    if (agent) agent_rst_n = 1'b0;
    if (link) link_rst_n = 1'b0;
    if (cfg) cfg_rst_n = 1'b0;
    #(RESET_LENGTH);
    if (agent) released_edge[AGENT] = edges[AGENT];
    agent_rst_n = 1'b1;
    link_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    #(RUN_LENGTH);
  endtask

  initial begin
    int sessions_before;
    $timeformat(-9, 3, " ns", 12);
    for (int index = 0; index < OUTPUTS; index++) begin
      first_known[index] = -1;
    end

    // Start from unknown, all resets together. The release falls between
    // clock edges.
    read_periods();
    $display("reset x: functional mode, %0d control outputs, known from edge %0d of their clock, agent_clk %0.3f ns, link_clk %0.3f ns",
             OUTPUTS, KNOWN_EDGE, agent_period_ps / 1000.0, link_period_ps / 1000.0);
    #0.1;
    reset_and_run("all", 1, 1, 1);
    for (int domain = 0; domain < 3; domain++) begin
      checking[domain] = 1'b1;
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("%-15s known from edge %0d of its clock", NAMES[index], first_known[index]);
    end
    if (sessions == 0) begin
      $display("note: no session opened after the first reset");
    end

    // Then each reset alone, with the session open
    sessions_before = sessions;
    reset_and_run("agent_rst_n", 1, 0, 0);
    reset_and_run("link_rst_n", 0, 1, 0);
    reset_and_run("cfg_rst_n", 0, 0, 1);
    reset_and_run("all", 1, 1, 1);
    $display("reset x: fab_req_ready rose %0d times, %0d after the first reset", sessions, sessions - sessions_before);

    for (int index = 0; index < OUTPUTS; index++) begin
      $display("%-15s unknown %0d times, high in reset %0d times", NAMES[index], unknowns[index],
               high_in_reset[index]);
      errors += unknowns[index] + high_in_reset[index];
      if (first_known[index] < 0 || first_known[index] > KNOWN_EDGE) begin
        errors++;
      end
    end
    if (errors == 0) begin
      $display("RESET X PASS");
    end else begin
      $error("RESET X FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
