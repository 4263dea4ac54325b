// Vervain-RA test-mode testbench

module vervain_ra_test_tb;

  // Clock periods in ps. The agent and link periods come from +period_ns
  // and +link_period_ns when given, and are those of the 1.05 GHz grade
  // otherwise.
  longint agent_period_ps = 952;
  longint link_period_ps  = 714;
  localparam longint PLANNED_AGENT_PS = 952;
  localparam longint LINK_START_PS  = 100;
  localparam longint CFG_PERIOD_PS  = 10000;
  localparam longint SCAN_HIGH_PS   = 5000;
  localparam longint RESET_PS       = 40000;
  localparam int     CALIBRATION    = 24;
  localparam int     PATTERNS       = 10;

  logic agent_clk   = 0;
  logic link_clk    = 0;
  logic cfg_clk     = 0;
  logic scan_clk    = 0;
  logic agent_rst_n = 1;
  logic link_rst_n  = 1;
  logic cfg_rst_n   = 1;
  logic pll_run     = 0;

  logic        test_mode = 0;
  logic        scan_en   = 0;
  logic [31:0] scan_in   = '0;
  logic [31:0] scan_out;

  logic         fab_req_valid  = 0;
  logic         fab_req_ready;
  logic [63:0]  fab_req_data   = '0;
  logic         fab_wdat_valid = 0;
  logic         fab_wdat_ready;
  logic [255:0] fab_wdat_data  = '0;
  logic         fab_wdat_last  = 0;
  logic         fab_rdat_valid;
  logic         fab_rdat_ready = 1;
  logic [255:0] fab_rdat_data;
  logic [9:0]   fab_rdat_tid;
  logic [1:0]   fab_rdat_resp;
  logic         fab_rdat_last;
  logic         fab_snp_valid;
  logic         fab_snp_ready  = 1;
  logic [63:0]  fab_snp_data;
  logic         fab_srsp_valid = 0;
  logic         fab_srsp_ready;
  logic [255:0] fab_srsp_data  = '0;
  logic [15:0]  fab_srsp_hdr   = '0;
  logic         fab_srsp_last  = 0;
  logic         lnk_tx_valid;
  logic         lnk_tx_ready   = 1;
  logic [319:0] lnk_tx_flit;
  logic         lnk_rx_valid   = 0;
  logic [319:0] lnk_rx_flit    = '0;
  logic         reg_req        = 0;
  logic         reg_ack;
  logic         reg_write      = 0;
  logic [7:0]   reg_addr       = '0;
  logic [31:0]  reg_wdata      = '0;
  logic [31:0]  reg_rdata;

  int errors = 0;
  int checks = 0;

  // Take the periods of the run. Each process that needs them at time 0
  // calls this, so the order in which they start does not matter.
  function automatic void read_periods();
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      agent_period_ps = longint'(period_ns * 1000.0);
    if ($value$plusargs("link_period_ns=%f", period_ns))
      link_period_ps = longint'(period_ns * 1000.0);
  endfunction

  // PLL clocks, stopped while pll_run is low. The link clock starts 100 ps
  // after the agent clock so that at a 4:3 ratio their edges never meet,
  // which the run checks at its start.
  initial begin
    read_periods();
    if (agent_period_ps >= 2)
      forever begin
        #((agent_period_ps / 2) * 1ps) agent_clk = pll_run;
        #((agent_period_ps - agent_period_ps / 2) * 1ps) agent_clk = 0;
      end
  end

  initial begin
    read_periods();
    #(LINK_START_PS * 1ps);
    if (link_period_ps >= 2)
      forever begin
        #((link_period_ps / 2) * 1ps) link_clk = pll_run;
        #((link_period_ps - link_period_ps / 2) * 1ps) link_clk = 0;
      end
  end

  // Compare every edge of both clocks in one 4:3 pattern, as generated
  // above in whole ps, and say what is wrong with the pair
  function automatic string period_fault();
    longint pattern_ps;
    longint agent_edges[$];
    if (agent_period_ps < 2 || link_period_ps < 2)
      return $sformatf("the agent period of %0d ps or the link period of %0d ps is under 2 ps", agent_period_ps, link_period_ps);
    if (3 * agent_period_ps != 4 * link_period_ps)
      return $sformatf("the link period of %0d ps is not three quarters of the agent period of %0d ps, so the clocks are not 4:3",
                       link_period_ps, agent_period_ps);
    pattern_ps = 3 * agent_period_ps;
    for (int k = 0; k < 3; k++) begin
      agent_edges.push_back(k * agent_period_ps + agent_period_ps / 2);
      agent_edges.push_back((k + 1) * agent_period_ps % pattern_ps);
    end
    for (int k = 0; k < 4; k++) begin
      longint rise;
      longint fall;
      rise = (LINK_START_PS + k * link_period_ps + link_period_ps / 2) % pattern_ps;
      fall = (LINK_START_PS + (k + 1) * link_period_ps) % pattern_ps;
      foreach (agent_edges[i])
        if (agent_edges[i] == rise || agent_edges[i] == fall) begin
          string edge_kind;
          edge_kind = agent_edges[i] == rise ? "rising" : "falling";
          return $sformatf("with the link clock %0d ps late, a %s link edge meets an agent edge %0d ps into every %0d ps pattern of the clocks (agent %0d ps, link %0d ps)",
                           LINK_START_PS, edge_kind, agent_edges[i], pattern_ps, agent_period_ps, link_period_ps);
        end
    end
    return "";
  endfunction

  // The capture windows stand for cycles of the PLL clocks, so they are
  // written for the planned agent period and scale with the run's periods
  function automatic longint scaled_ps(longint planned_ps);
    return planned_ps * agent_period_ps / PLANNED_AGENT_PS;
  endfunction

  // cfg_clk runs through every mode; under test only scan_clk may reach the register port
  initial begin
    #(3ns);
    forever begin
      #((CFG_PERIOD_PS / 2) * 1ps) cfg_clk = 1;
      #((CFG_PERIOD_PS / 2) * 1ps) cfg_clk = 0;
    end
  end

  vervain_ra dut (
    .agent_clk      (agent_clk),
    .link_clk       (link_clk),
    .scan_clk       (scan_clk),
    .cfg_clk        (cfg_clk),
    .agent_rst_n    (agent_rst_n),
    .link_rst_n     (link_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .fab_req_valid  (fab_req_valid),
    .fab_req_ready  (fab_req_ready),
    .fab_req_data   (fab_req_data),
    .fab_wdat_valid (fab_wdat_valid),
    .fab_wdat_ready (fab_wdat_ready),
    .fab_wdat_data  (fab_wdat_data),
    .fab_wdat_last  (fab_wdat_last),
    .fab_rdat_valid (fab_rdat_valid),
    .fab_rdat_ready (fab_rdat_ready),
    .fab_rdat_data  (fab_rdat_data),
    .fab_rdat_tid   (fab_rdat_tid),
    .fab_rdat_resp  (fab_rdat_resp),
    .fab_rdat_last  (fab_rdat_last),
    .fab_snp_valid  (fab_snp_valid),
    .fab_snp_ready  (fab_snp_ready),
    .fab_snp_data   (fab_snp_data),
    .fab_srsp_valid (fab_srsp_valid),
    .fab_srsp_ready (fab_srsp_ready),
    .fab_srsp_data  (fab_srsp_data),
    .fab_srsp_hdr   (fab_srsp_hdr),
    .fab_srsp_last  (fab_srsp_last),
    .lnk_tx_valid   (lnk_tx_valid),
    .lnk_tx_ready   (lnk_tx_ready),
    .lnk_tx_flit    (lnk_tx_flit),
    .lnk_rx_valid   (lnk_rx_valid),
    .lnk_rx_flit    (lnk_rx_flit),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  // Outputs of each domain as one word. The link word shows the type of a
  // valid flit, so a SessionStart reads apart from an idle cycle.
  typedef logic [4:0] agent_view_t;
  typedef logic [4:0] link_view_t;
  typedef logic [1:0] cfg_view_t;

  function automatic agent_view_t agent_view();
    return {fab_req_ready, fab_wdat_ready, fab_srsp_ready, fab_rdat_valid, fab_snp_valid};
  endfunction

  function automatic link_view_t link_view();
    return {lnk_tx_valid, lnk_tx_valid ? lnk_tx_flit[3:0] : 4'h0};
  endfunction

  function automatic cfg_view_t cfg_view();
    return {reg_ack, reg_ack && reg_rdata == 32'h5652_0001};
  endfunction

  // Times of the PLL edges and of each change of a domain's outputs
  longint agent_edges[$];
  longint link_edges[$];
  longint agent_changes[$];
  longint link_changes[$];
  longint cfg_changes[$];

  function automatic longint now_ps();
    return longint'($realtime / 1ps);
  endfunction

  always @(posedge agent_clk) agent_edges.push_back(now_ps());
  always @(posedge link_clk) link_edges.push_back(now_ps());
  always @(fab_req_ready or fab_wdat_ready or fab_srsp_ready or fab_rdat_valid or fab_snp_valid)
    agent_changes.push_back(now_ps());
  always @(lnk_tx_valid or lnk_tx_flit[3:0]) link_changes.push_back(now_ps());
  always @(reg_ack) cfg_changes.push_back(now_ps());

  function automatic void clear_records();
    agent_edges.delete();
    link_edges.delete();
    agent_changes.delete();
    link_changes.delete();
    cfg_changes.delete();
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $realtime, message);
  endfunction

  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition)
      fail(message);
  endfunction

  // Pulse scan_clk once, 5 ns high, and leave it low
  task automatic scan_pulse();
    scan_clk = 1;
    #(SCAN_HIGH_PS * 1ps);
    scan_clk = 0;
    #(SCAN_HIGH_PS * 1ps);
  endtask

  // Wait with scan_clk stopped; no domain may move, whatever the PLL and
  // cfg clocks do
  task automatic hold_still(input longint wait_ps, input string where);
    agent_view_t agent_before;
    link_view_t  link_before;
    cfg_view_t   cfg_before;
    agent_before = agent_view();
    link_before  = link_view();
    cfg_before   = cfg_view();
    #(wait_ps * 1ps);
    check(agent_view() == agent_before, $sformatf("%s: agent outputs moved from %b to %b with scan_clk stopped", where, agent_before, agent_view()));
    check(link_view() == link_before, $sformatf("%s: link outputs moved from %b to %b with scan_clk stopped", where, link_before, link_view()));
    check(cfg_view() == cfg_before, $sformatf("%s: reg_ack moved from %b to %b with scan_clk stopped", where, cfg_before, cfg_view()));
  endtask

  // Assert all three resets for the minimum length with scan_clk stopped,
  // and raise reg_req for an ID read once they are released
  task automatic reset_in_test(input bit run_plls);
    reg_req = 0;
    #(20ns);
    agent_rst_n = 0;
    link_rst_n  = 0;
    cfg_rst_n   = 0;
    #(5ns);
    pll_run   = run_plls;
    test_mode = 1;
    scan_en   = 1;

    // Every domain clock must run during a reset, and under test that is scan_clk
    repeat ((RESET_PS - 10000) / (2 * SCAN_HIGH_PS))
      scan_pulse();
    #(5ns);
    agent_rst_n = 1;
    link_rst_n  = 1;
    cfg_rst_n   = 1;
    #(5ns);
    reg_write = 0;
    reg_addr  = 8'h00;
    reg_req   = 1;
  endtask

  // Count the edges of a clock inside a window
  function automatic int edges_between(ref longint edges[$], input longint from_ps, input longint to_ps);
    int count;
    count = 0;
    foreach (edges[i])
      if (edges[i] > from_ps && edges[i] <= to_ps)
        count++;
    return count;
  endfunction

  function automatic bit on_edge(ref longint edges[$], input longint time_ps);
    foreach (edges[i])
      if (edges[i] == time_ps)
        return 1;
    return 0;
  endfunction

  // Outputs after each scan_clk edge in shift, from the reset release
  agent_view_t agent_shift[CALIBRATION + 1];
  link_view_t  link_shift[CALIBRATION + 1];
  cfg_view_t   cfg_shift[CALIBRATION + 1];
  int          session_start_edge;
  int          reg_ack_edge;

  // Shift alone, with the PLL clocks stopped, gives the outputs of each
  // domain edge by edge
  task automatic learn_shift();
    $display("shift with the PLL clocks stopped: outputs after each scan_clk edge");
    reset_in_test(0);
    hold_still(30000, "shift before the first scan_clk edge");
    agent_shift[0] = agent_view();
    link_shift[0]  = link_view();
    cfg_shift[0]   = cfg_view();
    session_start_edge = -1;
    reg_ack_edge = -1;
    for (int n = 1; n <= CALIBRATION; n++) begin
      scan_pulse();
      hold_still(17000, $sformatf("shift after scan_clk edge %0d", n));
      agent_shift[n] = agent_view();
      link_shift[n]  = link_view();
      cfg_shift[n]   = cfg_view();
      if (session_start_edge < 0 && link_shift[n] == {1'b1, 4'h5})
        session_start_edge = n;
      if (reg_ack_edge < 0 && cfg_shift[n][1])
        reg_ack_edge = n;
      $display("  edge %2d  agent %b  link %b  reg_ack %b", n, agent_shift[n], link_shift[n], cfg_shift[n]);
    end
    check(session_start_edge >= 2 && session_start_edge <= 12,
      $sformatf("SessionStart left lnk_tx on scan_clk edge %0d after the reset release, expected 2 to 12", session_start_edge));
    check(session_start_edge > 0 && session_start_edge < CALIBRATION && link_shift[session_start_edge + 1] == '0,
      "lnk_tx_valid did not fall after the SessionStart was taken");
    check(reg_ack_edge >= 2 && reg_ack_edge <= 16,
      $sformatf("the ID read was acknowledged on scan_clk edge %0d, expected within 16", reg_ack_edge));
    check(cfg_shift[reg_ack_edge][0], "the ID read in shift did not return 0x56520001");
    check(agent_shift[CALIBRATION] != agent_shift[0], "no agent-domain output moved in shift");
    $display("  SessionStart on edge %0d, reg_ack on edge %0d", session_start_edge, reg_ack_edge);
  endtask

  // Check the two pulses of one OCC in a capture that started at fall_ps
  task automatic check_capture(ref longint edges[$], ref longint changes[$], input string name,
                               input longint fall_ps, input longint end_ps, input int first, input bit moves_first,
                               input bit moves_second, input longint period_ps);
    longint seen[$];
    foreach (changes[i])
      if (changes[i] > fall_ps && changes[i] <= end_ps && (seen.size() == 0 || seen[$] != changes[i]))
        seen.push_back(changes[i]);
    foreach (seen[i])
      $display("  %s change %0d ps after scan_en fell", name, seen[i] - fall_ps);
    check(seen.size() == int'(moves_first) + int'(moves_second),
      $sformatf("%s capture after %0d shift edges: outputs changed at %0d times, expected %0d", name, first,
                seen.size(), int'(moves_first) + int'(moves_second)));
    foreach (seen[i]) begin
      check(on_edge(edges, seen[i]), $sformatf("%s capture: outputs changed at %0d ps, on no PLL edge", name, seen[i]));
      check(seen[i] - fall_ps >= 10000,
        $sformatf("%s capture: outputs changed %0d ps after scan_en fell, before the 10 ns wait and a pulse", name, seen[i] - fall_ps));
    end
    if (moves_first && moves_second && seen.size() == 2)
      check(seen[1] - seen[0] == period_ps,
        $sformatf("%s capture: the two pulses are %0d ps apart, not one PLL period", name, seen[1] - seen[0]));
  endtask

  // One pattern: shift, capture with the PLL clocks running, one slow
  // scan_clk pulse for the register port, then shift and capture again
  task automatic capture_pattern(input int shifts);
    longint fall_ps;
    int agent_count;
    int link_count;
    int cfg_count;
    $display("pattern with %0d shift edges, the PLL clocks running", shifts);
    reset_in_test(1);
    hold_still(30000, "shift before the first scan_clk edge, PLL clocks running");
    for (int n = 1; n <= shifts; n++)
      scan_pulse();
    hold_still(40000, $sformatf("shift after %0d scan_clk edges, PLL clocks running", shifts));
    agent_count = shifts;
    link_count  = shifts;
    cfg_count   = shifts;
    check(agent_view() == agent_shift[agent_count], $sformatf("agent outputs %b after %0d shift edges with the PLL clocks running, %b without", agent_view(), shifts, agent_shift[agent_count]));
    check(link_view() == link_shift[link_count], $sformatf("link outputs %b after %0d shift edges with the PLL clocks running, %b without", link_view(), shifts, link_shift[link_count]));

    for (int capture = 1; capture <= 2; capture++) begin
      // Lower scan_en with scan_clk stopped and wait for both OCCs
      clear_records();
      scan_en = 0;
      fall_ps = now_ps();
      #(scaled_ps(60_000) * 1ps);
      check_capture(agent_edges, agent_changes, "OCC A", fall_ps, now_ps(), agent_count,
                    agent_shift[agent_count + 1] != agent_shift[agent_count],
                    agent_shift[agent_count + 2] != agent_shift[agent_count + 1], agent_period_ps);
      check_capture(link_edges, link_changes, "OCC B", fall_ps, now_ps(), link_count,
                    link_shift[link_count + 1] != link_shift[link_count],
                    link_shift[link_count + 2] != link_shift[link_count + 1], link_period_ps);
      agent_count += 2;
      link_count  += 2;
      check(agent_view() == agent_shift[agent_count], $sformatf("capture %0d: agent outputs %b, expected %b after two pulses", capture, agent_view(), agent_shift[agent_count]));
      check(link_view() == link_shift[link_count], $sformatf("capture %0d: link outputs %b, expected %b after two pulses", capture, link_view(), link_shift[link_count]));
      check(cfg_changes.size() == 0, $sformatf("capture %0d: reg_ack moved before the capture scan_clk pulse", capture));

      // No third pulse while scan_en stays low
      hold_still(scaled_ps(60_000), $sformatf("capture %0d after the two pulses", capture));

      // The register port alone takes the capture scan_clk pulse
      scan_pulse();
      cfg_count++;
      hold_still(20000, $sformatf("capture %0d after its scan_clk pulse", capture));
      check(agent_view() == agent_shift[agent_count], $sformatf("capture %0d: agent outputs moved on the capture scan_clk pulse", capture));
      check(link_view() == link_shift[link_count], $sformatf("capture %0d: link outputs moved on the capture scan_clk pulse", capture));
      check(cfg_view() == cfg_shift[cfg_count], $sformatf("capture %0d: reg_ack %b after %0d register-port edges, expected %b", capture, cfg_view(), cfg_count, cfg_shift[cfg_count]));

      // Raise scan_en and shift once more
      scan_en = 1;
      hold_still(30000, $sformatf("shift after capture %0d", capture));
      scan_pulse();
      agent_count++;
      link_count++;
      cfg_count++;
      hold_still(20000, $sformatf("shift edge after capture %0d", capture));
      check(agent_view() == agent_shift[agent_count], $sformatf("shift after capture %0d: agent outputs %b, expected %b", capture, agent_view(), agent_shift[agent_count]));
      check(link_view() == link_shift[link_count], $sformatf("shift after capture %0d: link outputs %b, expected %b", capture, link_view(), link_shift[link_count]));
      check(cfg_view() == cfg_shift[cfg_count], $sformatf("shift after capture %0d: reg_ack %b, expected %b", capture, cfg_view(), cfg_shift[cfg_count]));
    end
  endtask

  // Pulse scan_clk until reg_ack reaches a level, and count the pulses
  task automatic shift_until_ack(input bit level, output int pulses);
    pulses = 0;
    while (reg_ack !== level && pulses < 20) begin
      scan_pulse();
      pulses++;
    end
    check(reg_ack === level, $sformatf("reg_ack did not reach %b in 20 scan_clk edges", level));
  endtask

  // One four-phase register access in shift, returning its edges to reg_ack
  task automatic shift_access(input logic [7:0] address, output int pulses);
    int after;
    reg_write = 0;
    reg_addr  = address;
    reg_req   = 1;
    shift_until_ack(1, pulses);
    reg_req = 0;
    shift_until_ack(0, after);
  endtask

  // A register-port reset alone in shift, with a LINK_ERRORS read requested
  // 5 ns after the release, and the edges until its reg_ack
  task automatic cfg_reset_then_read(output int pulses);
    int after;
    reg_req = 0;
    #(20ns);
    cfg_rst_n = 0;
    #(5ns);
    repeat ((RESET_PS - 10000) / (2 * SCAN_HIGH_PS))
      scan_pulse();
    #(5ns);
    cfg_rst_n = 1;
    #(5ns);
    reg_write = 0;
    reg_addr  = 8'h20;
    reg_req   = 1;
    hold_still(20000, "shift after a register-port reset");
    shift_until_ack(1, pulses);
    reg_req = 0;
    shift_until_ack(0, after);
  endtask

  // A register-port reset clears every register-port flop, so a LINK_ERRORS
  // read after it takes the same number of scan_clk edges whether an odd or
  // an even number of LINK_ERRORS accesses came before the reset
  task automatic cfg_reset_history();
    int odd_pulses;
    int even_pulses;
    int pulses;
    $display("register-port reset alone in shift, after an odd and an even number of LINK_ERRORS reads");
    reset_in_test(0);
    shift_until_ack(1, pulses);
    reg_req = 0;
    shift_until_ack(0, pulses);
    shift_access(8'h20, pulses);
    cfg_reset_then_read(odd_pulses);
    shift_access(8'h20, pulses);
    cfg_reset_then_read(even_pulses);
    $display("  LINK_ERRORS read after the reset: %0d edges after an odd count, %0d after an even count", odd_pulses, even_pulses);
    check(odd_pulses == even_pulses,
      $sformatf("a LINK_ERRORS read after a register-port reset took %0d scan_clk edges after an odd number of earlier reads and %0d after an even number", odd_pulses, even_pulses));
  endtask

  // Leave test mode under reset; the OCCs pass the PLL clocks and the
  // register port runs on cfg_clk while scan_clk stays stopped
  task automatic functional_exit();
    longint start_ps;
    int cycles;
    $display("functional mode after test");
    reg_req = 0;
    #(20ns);
    agent_rst_n = 0;
    link_rst_n  = 0;
    cfg_rst_n   = 0;
    #(5ns);
    scan_en   = 0;
    test_mode = 0;
    pll_run   = 1;
    #((RESET_PS - 5000) * 1ps);
    agent_rst_n = 1;
    link_rst_n  = 1;
    cfg_rst_n   = 1;
    start_ps = now_ps();
    clear_records();
    cycles = 0;
    while (link_view() != {1'b1, 4'h5} && cycles < 60) begin
      @(posedge link_clk);
      #(1ps);
      cycles++;
    end
    check(link_view() == {1'b1, 4'h5}, "no SessionStart on lnk_tx within 60 link cycles of the reset release in functional mode");
    $display("  SessionStart %0d link cycles after the reset release", cycles);
    reg_addr = 8'h00;
    reg_write = 0;
    @(negedge cfg_clk);
    reg_req = 1;
    cycles = 0;
    while (!reg_ack && cycles < 16) begin
      @(negedge cfg_clk);
      cycles++;
    end
    check(reg_ack && reg_rdata == 32'h5652_0001, $sformatf("ID read on cfg_clk: reg_ack %b, reg_rdata 0x%08h", reg_ack, reg_rdata));
    $display("  ID read acknowledged after %0d cfg_clk cycles", cycles);
    reg_req = 0;
    repeat (4) @(negedge cfg_clk);
    check(!reg_ack, "reg_ack stayed high after reg_req fell");
  endtask

  // Watchdog
  initial begin
    #(20us);
    fail("watchdog: the run did not finish in 20 us");
    $display("CHECKS %0d", checks);
    $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    int first;
    string fault;

    // Stop on a pair of periods that the bench cannot judge
    read_periods();
    fault = period_fault();
    if (fault != "") begin
      fail({"bench: ", fault});
      $display("CHECKS %0d", checks);
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
      wait (0);
    end
    learn_shift();
    if (session_start_edge > 0 && reg_ack_edge > 0) begin
      // Start far enough back that every capture covers the SessionStart
      first = session_start_edge - 4;
      if (first < 0)
        first = 0;
      for (int shifts = first; shifts < first + PATTERNS && shifts + 6 <= CALIBRATION; shifts++)
        capture_pattern(shifts);
    end
    cfg_reset_history();
    functional_exit();
    $display("CHECKS %0d", checks);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
