// Vervain-RA top-level testbench

`define WAIT_FOR(condition, cycles, what) \
  begin \
    int waited__; \
    waited__ = 0; \
    while (!(condition) && waited__ < (cycles)) begin \
      @(posedge agent_clk); \
      waited__++; \
    end \
    if (counted(!(condition))) \
      abort($sformatf("timed out after %0d agent cycles waiting for %s", (cycles), what)); \
  end

module vervain_ra_tb;
  import ra_tb_pkg::*;

  // Clock periods in ps. The agent and link periods come from +period_ns
  // and +link_period_ns when given, and are those of the 1.05 GHz grade
  // otherwise.
  longint agent_period_ps = 952;
  longint link_period_ps  = 714;
  longint cfg_period_ps   = 10000;
  longint scan_period_ps  = 10000;
  localparam longint PLANNED_AGENT_PS = 952;
  localparam longint LINK_START_PS    = 100;
  localparam longint RESET_PS         = 40000;

  logic agent_clk   = 0;
  logic link_clk    = 0;
  logic cfg_clk     = 0;
  logic scan_clk    = 0;
  logic agent_rst_n = 1;
  logic link_rst_n  = 1;
  logic cfg_rst_n   = 1;

  // Judge each domain's outputs once its reset has acted
  // A random start state leaves the output registers at any value until the
  // first reset reaches them. The models judge a domain only from the third
  // edge with its reset asserted, which covers the synchronizer's two stages
  // and the edge that clears the register.
  localparam int RESET_ACT_EDGES = 3;
  int agent_reset_seen = 0;
  int link_reset_seen  = 0;
  bit agent_settled    = 0;
  bit link_settled     = 0;

  // Scan stays off, except in test_clocks; the chains are stitched after placement
  bit          scan_run  = 1;
  localparam int CHAIN_PROBE_PULSES = 640;
  logic        test_mode = 0;
  logic        scan_en   = 0;
  logic [31:0] scan_in   = '0;
  logic [31:0] scan_out;

  // Fabric, link and register port
  logic         fab_req_valid;
  logic         fab_req_ready;
  logic [63:0]  fab_req_data;
  logic         fab_wdat_valid;
  logic         fab_wdat_ready;
  logic [255:0] fab_wdat_data;
  logic         fab_wdat_last;
  logic         fab_rdat_valid;
  logic         fab_rdat_ready;
  logic [255:0] fab_rdat_data;
  logic [9:0]   fab_rdat_tid;
  logic [1:0]   fab_rdat_resp;
  logic         fab_rdat_last;
  logic         fab_snp_valid;
  logic         fab_snp_ready;
  logic [63:0]  fab_snp_data;
  logic         fab_srsp_valid;
  logic         fab_srsp_ready;
  logic [255:0] fab_srsp_data;
  logic [15:0]  fab_srsp_hdr;
  logic         fab_srsp_last;
  logic         lnk_tx_valid;
  logic         lnk_tx_ready;
  logic [319:0] lnk_tx_flit;
  logic         lnk_rx_valid;
  logic [319:0] lnk_rx_flit;
  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         home_open;

  // Clocks. The link clock starts 100 ps late, so that at a 4:3 ratio of
  // the periods no link edge meets an agent edge; the run checks that at
  // its start. A clock with a period under 2 ps is not started.
  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      agent_period_ps = longint'(period_ns * 1000.0);
    if (agent_period_ps >= 2)
      forever begin
        #((agent_period_ps / 2) * 1ps) agent_clk = 1;
        #((agent_period_ps - agent_period_ps / 2) * 1ps) agent_clk = 0;
      end
  end

  initial begin
    real period_ns;
    if ($value$plusargs("link_period_ns=%f", period_ns))
      link_period_ps = longint'(period_ns * 1000.0);
    #(LINK_START_PS * 1ps);
    if (link_period_ps >= 2)
      forever begin
        #((link_period_ps / 2) * 1ps) link_clk = 1;
        #((link_period_ps - link_period_ps / 2) * 1ps) link_clk = 0;
      end
  end

  // The bench relies on the 4:3 ratio: the throughput window spans whole
  // periods of the clock pattern, which repeats every 3 agent periods, and
  // a link edge on an agent edge would race the two domains. Compare every
  // edge of both clocks in one pattern, as generated above, in whole ps.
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
        if (agent_edges[i] == rise || agent_edges[i] == fall)
          return $sformatf("with the link clock %0d ps late, a %s link edge meets an agent edge %0d ps into every %0d ps pattern of the clocks (agent %0d ps, link %0d ps)",
                           LINK_START_PS, choose(agent_edges[i] == rise, "rising", "falling"), agent_edges[i], pattern_ps,
                           agent_period_ps, link_period_ps);
    end
    return "";
  endfunction

  // Time budgets and phases that stand for agent or link cycles are written
  // for the planned agent period and scale with the run's periods
  function automatic longint scaled_ps(longint planned_ps);
    return planned_ps * agent_period_ps / PLANNED_AGENT_PS;
  endfunction

  initial begin
    #(3ns);
    forever begin
      #((cfg_period_ps / 2) * 1ps) cfg_clk = 1;
      #((cfg_period_ps / 2) * 1ps) cfg_clk = 0;
    end
  end

  initial begin
    #(1ns);
    forever begin
      #((scan_period_ps / 2) * 1ps) scan_clk = scan_run;
      #((scan_period_ps / 2) * 1ps) scan_clk = 0;
    end
  end

  // Count reset edges until each domain has settled
  always @(posedge agent_clk)
    if (!agent_settled && !agent_rst_n) begin
      agent_reset_seen++;
      if (agent_reset_seen >= RESET_ACT_EDGES)
        agent_settled <= 1;
    end

  always @(posedge link_clk)
    if (!link_settled && !(agent_rst_n && link_rst_n)) begin
      link_reset_seen++;
      if (link_reset_seen >= RESET_ACT_EDGES)
        link_settled <= 1;
    end

  // Design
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

  // Models
  ra_tb_l2 u_l2 (
    .clk            (agent_clk),
    .rst_n          (agent_rst_n),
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
    .fab_srsp_last  (fab_srsp_last)
  );

  ra_tb_home u_home (
    .clk          (link_clk),
    .settled      (link_settled),
    .lnk_tx_valid (lnk_tx_valid),
    .lnk_tx_ready (lnk_tx_ready),
    .lnk_tx_flit  (lnk_tx_flit),
    .lnk_rx_valid (lnk_rx_valid),
    .lnk_rx_flit  (lnk_rx_flit),
    .session_open (home_open)
  );

  ra_tb_reg_driver u_reg (
    .clk       (cfg_clk),
    .rst_n     (cfg_rst_n),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  ra_tb_monitor u_monitor (
    .agent_clk      (agent_clk),
    .link_clk       (link_clk),
    .cfg_clk        (cfg_clk),
    .agent_rst_n    (agent_rst_n),
    .link_rst_n     (link_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .home_open      (home_open),
    .agent_settled  (agent_settled),
    .link_settled   (link_settled),
    .fab_req_valid  (fab_req_valid),
    .fab_req_ready  (fab_req_ready),
    .fab_req_data   (fab_req_data),
    .fab_wdat_ready (fab_wdat_ready),
    .fab_rdat_valid (fab_rdat_valid),
    .fab_rdat_ready (fab_rdat_ready),
    .fab_rdat_last  (fab_rdat_last),
    .fab_snp_valid  (fab_snp_valid),
    .fab_snp_ready  (fab_snp_ready),
    .fab_snp_data   (fab_snp_data),
    .fab_srsp_ready (fab_srsp_ready),
    .lnk_tx_valid   (lnk_tx_valid),
    .lnk_tx_ready   (lnk_tx_ready),
    .lnk_tx_flit    (lnk_tx_flit),
    .lnk_rx_valid   (lnk_rx_valid),
    .lnk_rx_flit    (lnk_rx_flit),
    .reg_ack        (reg_ack)
  );

  // Run state
  string  test_name = "workload";
  longint deadline_ps = 0;
  longint next_line = 0;
  int     sessions_at_reset = 0;

  // Verdict
  task automatic verdict();
    if (stopped)
      return;
    $display("SUMMARY test=%s: %0d requests, %0d reads done, %0d copy-backs, %0d snoops at the L2, %0d errors",
             test_name, u_l2.requests_made, u_l2.reads_done, u_l2.copy_backs_handed, u_l2.snoops_seen, error_count);
    $display("SUMMARY home: %0d flits in, %0d out; %0d reads, %0d copy-backs (%0d resent), %0d snoop answers in; %0d ReadData, %0d acknowledgements, %0d snoops out; %0d sessions",
             u_home.flits_in, u_home.flits_out, u_home.reads_in, u_home.copy_backs_in, u_home.resends_in, u_home.answers_in,
             u_home.read_data_out, u_home.acks_out, u_home.snoops_out, u_home.sessions);
    $display("CHECKS %0d", check_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    stopped = 1;
    $finish;
  endtask

  task automatic abort(string text);
    fail(text);
    if (!stopped) begin
      $display("  %s", u_l2.describe());
      $display("  %s", u_home.describe());
    end
    verdict();
    wait (0);
  endtask

  // Watchdog and progress
  initial begin
    int last_cycle;
    last_cycle = 0;
    forever begin
      #(1us);
      if (counted(deadline_ps > 0 && now_ps() > deadline_ps))
        abort($sformatf("watchdog: test %s did not finish within %0d ns", test_name, deadline_ps / 1000));
      if (error_count >= 200)
        abort("stopped after 200 errors");
      if (u_l2.cycle - last_cycle >= 2000) begin
        last_cycle = u_l2.cycle;
        info($sformatf("progress: agent cycle %0d, %0d reads done, %0d copy-backs, %0d snoops, %0d errors",
                       u_l2.cycle, u_l2.reads_done, u_l2.copy_backs_handed, u_l2.snoops_seen, error_count));
      end
    end
  end

  // Waiting
  task automatic agent_cycles(int count);
    repeat (count) @(posedge agent_clk);
  endtask

  task automatic link_cycles(int count);
    repeat (count) @(posedge link_clk);
  endtask

  task automatic wait_idle(int limit, string what);
    `WAIT_FOR(u_l2.idle() && u_home.quiet(), limit, what)
  endtask

  // Wait until nothing is under way and the agent has retired its last entry
  task automatic settle(int limit, string what);
    wait_idle(limit, what);
    agent_cycles(40);
  endtask

  // The home sees the reset only at SessionStart, so wait for a new session
  task automatic wait_session(string what);
    `WAIT_FOR(u_home.sessions > sessions_at_reset && home_open && u_home.credits == QUEUE_SLOTS, 1500,
              $sformatf("a new session to open and grant 64 slots after %s", what))
  endtask

  // Start each run on an agent edge in the same phase of the 4:3 clock pattern
  task automatic align();
    @(posedge agent_clk);
    while (u_l2.cycle % 3 != 0)
      @(posedge agent_clk);
  endtask

  // Lines
  function automatic addr_t fresh_line();
    next_line++;
    return 46'h2A00_0000_0000 + next_line * 46'h1_0003;
  endfunction

  function automatic addr_t seed_dirty(addr_t addr);
    if (counted(!u_l2.make_dirty(addr)))
      fail($sformatf("bench: line 0x%0h cannot be made dirty in the L2", addr));
    u_home.set_owner(addr);
    return addr;
  endfunction

  function automatic addr_t fresh_dirty();
    return seed_dirty(fresh_line());
  endfunction

  // Registers
  function automatic int clamp(logic [31:0] value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return int'(value);
  endfunction

  task automatic register_read(logic [7:0] address, output logic [31:0] value);
    u_reg.access(0, address, '0, value);
  endtask

  task automatic register_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    // A raised cap may reach the agent before reg_ack, a lowered one binds
    // only from 8 agent cycles after it
    if (address == REG_TRACKER_CAP && clamp(data, 1, entries) > ra_tb_reference::cap)
      ra_tb_reference::cap = clamp(data, 1, entries);
    u_reg.access(1, address, data, unused);
    if (u_reg.aborted)
      return;
    case (address)
      REG_READ_CREDITS:
        u_home.next_read_limit = clamp(data, 1, 128);
      REG_COPYBACK_CREDITS:
        u_home.next_copy_back_limit = clamp(data, 1, 128);
      REG_TRACKER_CAP: begin
        // A lowered cap binds requests that reach R1 from 8 agent cycles after reg_ack
        if (clamp(data, 1, entries) < ra_tb_reference::cap)
          ra_tb_reference::cap_from_ps = u_reg.last_ack_ps + 7 * agent_period_ps;
        ra_tb_reference::cap = clamp(data, 1, entries);
      end
      REG_HOME_ERRORS:   ra_tb_reference::expected_home_errors = 0;
      REG_READ_ERRORS:   ra_tb_reference::expected_read_errors = 0;
      REG_FABRIC_ERRORS: ra_tb_reference::expected_fabric_errors = 0;
      REG_LINK_ERRORS:   ra_tb_reference::expected_link_errors = 0;
      default: ;
    endcase
  endtask

  task automatic register_expect(logic [7:0] address, logic [31:0] wanted, string what);
    logic [31:0] value;
    register_read(address, value);
    expect_equal(value, wanted, what);
  endtask

  // Counters may trail their events by a few crossings
  task automatic check_counters(string when);
    logic [31:0] value;
    agent_cycles(30);
    register_read(REG_HOME_ERRORS, value);
    expect_equal(value, ra_tb_reference::expected_home_errors, $sformatf("HOME_ERRORS %s", when));
    register_read(REG_READ_ERRORS, value);
    expect_equal(value, ra_tb_reference::expected_read_errors, $sformatf("READ_ERRORS %s", when));
    register_read(REG_FABRIC_ERRORS, value);
    expect_equal(value, ra_tb_reference::expected_fabric_errors, $sformatf("FABRIC_ERRORS %s", when));
    register_read(REG_LINK_ERRORS, value);
    if (ra_tb_reference::link_errors_exact)
      expect_equal(value, ra_tb_reference::expected_link_errors, $sformatf("LINK_ERRORS %s", when));
    else if (counted(value < ra_tb_reference::expected_link_errors))
      fail($sformatf("LINK_ERRORS %s is %0d, below the %0d flits sent to be dropped", when, value, ra_tb_reference::expected_link_errors));
    else
      info($sformatf("LINK_ERRORS %s is %0d (not exact in this run: flits of the old session that reach the agent before SessionAck count)", when, value));
  endtask

  // Resets
  function automatic void cfg_reset_model();
    u_home.next_read_limit      = 64;
    u_home.next_copy_back_limit = 64;
    ra_tb_reference::cap        = entries;
  endfunction

  // A reset falls 1 ps after the time step of any clock edge, so that it
  // never races with the flops that the edge moves
  task automatic assert_resets(bit agent, bit link, bit cfg);
    #(1ps);
    if (agent || link) begin
      sessions_at_reset = u_home.sessions;
      ra_tb_reference::last_reset_cycle = u_l2.cycle;
      ra_tb_reference::last_reset_ps = now_ps();
      ra_tb_reference::last_reset_link = 1;
      ra_tb_reference::expected_link_errors = 0;
    end
    // Each counter is cleared by the reset of the domain that holds it
    if (agent) begin
      ra_tb_reference::expected_home_errors = 0;
      ra_tb_reference::expected_read_errors = 0;
      ra_tb_reference::expected_fabric_errors = 0;
    end
    if (agent) begin
      agent_rst_n = 0;
      ra_tb_reference::agent_reset();
    end else if (link) begin
      ra_tb_reference::link_reset();
    end
    if (link)
      link_rst_n = 0;
    if (cfg) begin
      cfg_rst_n = 0;
      cfg_reset_model();
    end
  endtask

  task automatic pulse_resets(bit agent, bit link, bit cfg, longint length_ps = RESET_PS);
    assert_resets(agent, link, cfg);
    #(length_ps * 1ps);
    agent_rst_n = 1;
    link_rst_n  = 1;
    cfg_rst_n   = 1;
  endtask

  // Every run starts with all three resets together at the minimum length.
  // They fall 100 ps after the start, so that a simulator sees the edge that
  // clears the synchronizers asynchronously, as the silicon would.
  task automatic power_up();
    #(100ps);
    agent_rst_n = 0;
    link_rst_n  = 0;
    cfg_rst_n   = 0;
    // A chained test starts with the counters that these resets clear
    ra_tb_reference::expected_home_errors   = 0;
    ra_tb_reference::expected_read_errors   = 0;
    ra_tb_reference::expected_fabric_errors = 0;
    ra_tb_reference::expected_link_errors   = 0;
    #(RESET_PS * 1ps);
    agent_rst_n = 1;
    link_rst_n  = 1;
    cfg_rst_n   = 1;
    info("resets released after 40 ns");
    wait_session("power-up");
    learn_entries();
    info($sformatf("session open, %0d tracker entries", entries));
  endtask

  // TRACKER_CAP resets to the number of tracker entries
  task automatic learn_entries();
    logic [31:0] value;
    register_read(REG_TRACKER_CAP, value);
    if (counted(value < 48 || value > MAX_ENTRIES)) begin
      fail($sformatf("TRACKER_CAP resets to %0d, outside the 48 to 128 entries that the design accepts", value));
      value = MAX_ENTRIES;
    end
    entries = value;
    ra_tb_reference::cap = value;
  endtask

  task automatic link_reset_and_wait(string what, longint length_ps = RESET_PS);
    settle(3000, $sformatf("quiet before %s", what));
    pulse_resets(0, 1, 0, length_ps);
    wait_session(what);
  endtask

  // End of every run
  task automatic finish_run();
    logic [31:0] status;
    int held;
    info("end of test: waiting for every transaction to finish");
    u_l2.random_on = 0;
    u_home.snoop_percent = 0;
    u_home.hold_reads = 0;
    u_home.hold_acks = 0;
    u_home.hold_ack_line.delete();
    u_l2.rdat_hold = 0;
    u_l2.rdat_hold_until = 0;
    u_l2.rdat_gap = 0;
    u_l2.answer_hold = 0;
    u_l2.snp_hold_until = 0;
    u_home.ready_percent = 100;
    settle(6000, "the end of the test");
    register_read(REG_STATUS, status);
    expect_equal(status[15:8], 0, "STATUS entries in use at the end");
    expect_equal(status[0], 1, "STATUS session open at the end");
    held = u_home.credits;
    foreach (u_home.grants[k])
      held += u_home.grants[k].count;
    expect_equal(held, QUEUE_SLOTS, "receive-queue slots that the home holds at the end");
    check_counters("at the end");
    ra_tb_reference::final_check();
    verdict();
  endtask

  // Delay to the first agent edge after now, as a cycle number for the L2
  function automatic int next_agent_cycle();
    return u_l2.cycle + (agent_clk ? 1 : 0);
  endfunction

  // Wait until the link carries nothing in either direction
  task automatic quiet_link(string what);
    settle(800, what);
    `WAIT_FOR(u_monitor.tx_quiet >= 24 && u_monitor.rx_quiet >= 24, 400, what)
  endtask

  // Agent cycles from a snoop request at an aligned edge to its fab_snp transfer
  task automatic calibrate_snoop(output int cycles);
    addr_t line;
    int start;
    cycles = 0;
    for (int trial = 0; trial < 3; trial++) begin
      line = fresh_line();
      quiet_link("quiet before the snoop calibration");
      align();
      start = u_l2.cycle;
      u_home.send_snoop(line, 1, 0);
      `WAIT_FOR(u_l2.snoop_cycle.exists(line), 200, "the calibration snoop at fab_snp")
      if (u_l2.snoop_cycle[line] - start > cycles)
        cycles = u_l2.snoop_cycle[line] - start;
    end
    settle(400, "the snoop calibration");
    info($sformatf("a snoop requested at an aligned agent edge is taken at fab_snp %0d agent cycles later", cycles));
  endtask

  // Agent cycles per line between the first and the last event of the
  // window, over a multiple of six lines so that the span covers whole
  // periods of the 4:3 clock pattern and the link edges do not bias it.
  function automatic real line_cycles(longint times[$]);
    int span;
    span = ((times.size() - 1) / 6) * 6;
    if (span <= 0)
      return 0.0;
    return real'(times[span] - times[0]) / real'(span) / real'(agent_period_ps);
  endfunction

  // Run 1: both directions at full rate
  task automatic run_workload();
    localparam int LINES  = 1100;
    localparam int WARMUP = 400;
    localparam int WINDOW = 1600;
    addr_t read_base;
    addr_t copy_base;
    addr_t probe;
    longint read_return_ps;
    longint snoop_return_ps;
    longint ack_path_ps;
    real copy_trip;
    real copy_trip_sum;
    real copy_trip_max;
    real read_trip;
    int start;
    real tx;
    real rx;
    int target;
    deadline_ps = now_ps() + scaled_ps(40_000_000);
    power_up();
    // Just under TRACKER_ENTRIES agent cycles from allocation to retirement
    target = entries - 2;

    // Measure the return paths alone, to place the home's answers
    u_home.delay_min = 0;
    u_home.delay_max = 0;
    probe = fresh_line();
    void'(u_l2.read(probe, 0, 0));
    `WAIT_FOR(u_l2.reads_done == 1, 400, "the calibration read")
    read_return_ps = u_l2.last_read_done_ps - u_home.last_beat0_ps;
    probe = fresh_line();
    u_home.send_snoop(probe, 1, 0);
    `WAIT_FOR(u_l2.snoops_seen == 1, 400, "the calibration snoop")
    snoop_return_ps = u_l2.last_snoop_ps - u_home.last_snoop_ps;
    settle(400, "the calibration");

    // An entry is allocated one cycle after its fab_req transfer. A read
    // retires with its beat 1 at fab_rdat, a copy-back with its CopyBackAck
    // in S1, three cycles before a snoop would be taken at fab_snp.
    // Acknowledgements are queued early by the home's packing window, since
    // each waits up to that long for other slots to share its flit, and read
    // data one link cycle early, since such a slot flit can delay it by one.
    ack_path_ps = snoop_return_ps - 3 * agent_period_ps;
    u_home.pack_cycles = 3;
    u_home.read_offset_ps = (1 + target) * agent_period_ps - read_return_ps - link_period_ps;
    u_home.ack_offset_ps  = (1 + target) * agent_period_ps - ack_path_ps - (u_home.pack_cycles + 1) * link_period_ps;
    info($sformatf("home round trip set to at most %0d agent cycles from allocation to retirement (read return %0d ps, snoop return %0d ps, acknowledgements packed over %0d link cycles)",
                   target, read_return_ps, snoop_return_ps, u_home.pack_cycles));

    read_base = 46'h1100_0000_0000;
    copy_base = 46'h1200_0000_0000;
    for (int k = 0; k < LINES; k++)
      void'(seed_dirty(copy_base + k));
    u_l2.workload_read_base = read_base;
    u_l2.workload_copy_base = copy_base;
    u_l2.workload_lines     = LINES;
    u_l2.workload_reads     = 0;
    u_l2.workload_copies    = 0;
    u_l2.workload_on        = 1;
    start = u_l2.cycle;
    info($sformatf("workload: %0d reads and %0d copy-backs offered at one request per agent cycle", LINES, LINES));

    // Steady state, with a few register reads for activity on cfg_clk
    `WAIT_FOR(u_l2.cycle >= start + WARMUP, WARMUP + 10, "the end of the warm-up")
    u_monitor.window_on  = 1;
    u_l2.round_trip_on   = 1;
    u_home.ack_trips_on  = 1;
    info("workload: measurement window open");
    fork
      begin
        logic [31:0] status;
        for (int k = 0; k < 4; k++) begin
          register_read(REG_STATUS, status);
          info($sformatf("workload: STATUS 0x%08h, %0d entries in use", status, status[15:8]));
        end
      end
    join_none
    `WAIT_FOR(u_l2.cycle >= start + WARMUP + WINDOW, WINDOW + 10, "the end of the window")
    u_monitor.window_on  = 0;
    u_l2.round_trip_on   = 0;
    u_home.ack_trips_on  = 0;
    info("workload: measurement window closed");
    `WAIT_FOR(u_l2.workload_reads >= LINES && u_l2.workload_copies >= LINES, 4000, "the workload to be handed over")
    settle(3000, "the workload to drain");

    if (counted(u_monitor.tx_times.size() < 8 || u_monitor.rx_times.size() < 8)) begin
      fail($sformatf("the workload moved %0d lines toward the home and %0d toward the L2 in its window",
                     u_monitor.tx_times.size(), u_monitor.rx_times.size()));
    end else begin
      tx = line_cycles(u_monitor.tx_times);
      rx = line_cycles(u_monitor.rx_times);
      info($sformatf("workload: %0d copy-back lines reached the home and %0d read lines left fab_rdat in %0d agent cycles",
                     u_monitor.tx_times.size(), u_monitor.rx_times.size(), WINDOW));

      // Round trips in the window, which must stay under TRACKER_ENTRIES for the figures to test it
      copy_trip_sum = 0.0;
      copy_trip_max = 0.0;
      foreach (u_home.ack_trips_ps[k]) begin
        copy_trip = real'(u_home.ack_trips_ps[k] + ack_path_ps) / real'(agent_period_ps) - 1.0;
        copy_trip_sum += copy_trip;
        if (copy_trip > copy_trip_max)
          copy_trip_max = copy_trip;
      end
      if (counted(u_l2.round_trip_count == 0 || u_home.ack_trips_ps.size() == 0)) begin
        fail("the workload window holds no read or no copy-back round trip");
      end else begin
        read_trip = real'(u_l2.round_trip_sum) / real'(u_l2.round_trip_count) - 1.0;
        copy_trip = copy_trip_sum / real'(u_home.ack_trips_ps.size());
        info($sformatf("workload: read round trip from allocation to retirement, mean %0.1f and most %0d agent cycles over %0d reads",
                       read_trip, u_l2.round_trip_max - 1, u_l2.round_trip_count));
        info($sformatf("workload: copy-back round trip from allocation to retirement, mean %0.1f and most %0.1f agent cycles over %0d copy-backs",
                       copy_trip, copy_trip_max, u_home.ack_trips_ps.size()));
        if (counted(u_l2.round_trip_max - 1 >= entries || copy_trip_max >= real'(entries)))
          fail($sformatf("the home round trip reached %0d agent cycles, not under the %0d tracker entries",
                         u_l2.round_trip_max - 1 > int'(copy_trip_max) ? u_l2.round_trip_max - 1 : int'(copy_trip_max), entries));
        if (counted(read_trip < real'(entries - 6) || copy_trip < real'(entries - 6)))
          fail($sformatf("the mean home round trip (read %0.1f, copy-back %0.1f) is more than 6 agent cycles under the %0d tracker entries",
                         read_trip, copy_trip, entries));
      end
      $display("FIGURE tx_line_cycles %0.4f", tx);
      $display("FIGURE rx_line_cycles %0.4f", rx);
      if (counted(tx > 2.0))
        fail($sformatf("toward the home the agent moves a line every %0.4f agent cycles, over 2.0", tx));
      if (counted(rx > 2.0))
        fail($sformatf("toward the L2 the agent moves a line every %0.4f agent cycles, over 2.0", rx));
    end
    u_home.read_offset_ps = -1;
    u_home.ack_offset_ps  = -1;
    u_home.pack_cycles    = 6;
  endtask

  // Run 2: latencies at the pins without contention
  task automatic run_latency();
    localparam int SAMPLES = 12;
    int sample;
    int copy_most;
    int copy_least;
    int snoop_most;
    int snoop_least;
    addr_t line;
    deadline_ps = now_ps() + scaled_ps(40_000_000);
    power_up();
    u_home.delay_min = 6;
    u_home.delay_max = 6;
    copy_most = -100;
    copy_least = 100;
    snoop_most = -100;
    snoop_least = 100;

    // Copy-back: fab_req transfer edge to the header's lnk_tx_valid edge, less 4 link cycles
    for (int k = 0; k < SAMPLES; k++) begin
      line = fresh_dirty();
      quiet_link("a quiet link before the copy-back sample");
      agent_cycles(k % 3);
      u_monitor.clear_probes();
      void'(u_l2.copy_back(line, u_l2.cycle + 6, u_l2.cycle + 1));
      `WAIT_FOR(u_monitor.header_ps.exists(line) && u_monitor.request_ps.exists(line), 200, "the copy-back header on lnk_tx")
      sample = int'(ceil_div(u_monitor.header_ps[line] - u_monitor.request_ps[line] - 4 * link_period_ps, agent_period_ps));
      info($sformatf("latency: copy-back header %0d ps after its fab_req transfer, %0d agent cycles by the specification's count",
                     u_monitor.header_ps[line] - u_monitor.request_ps[line], sample));
      if (sample > copy_most)
        copy_most = sample;
      if (sample < copy_least)
        copy_least = sample;
    end

    // Snoop: lnk_rx sampling edge to the fab_snp_valid edge, less 2 link cycles, less 3
    for (int k = 0; k < SAMPLES; k++) begin
      line = fresh_line();
      quiet_link("a quiet link before the snoop sample");
      agent_cycles(k % 3);
      u_monitor.clear_probes();
      u_home.send_snoop(line, k % 2, 0);
      `WAIT_FOR(u_monitor.snoop_out_ps.exists(line) && u_monitor.snoop_in_ps.exists(line), 200, "the snoop at fab_snp")
      sample = int'(ceil_div(u_monitor.snoop_out_ps[line] - u_monitor.snoop_in_ps[line] - 2 * link_period_ps, agent_period_ps)) - 3;
      info($sformatf("latency: snoop at fab_snp %0d ps after the lnk_rx edge that took it, %0d agent cycles by the specification's count",
                     u_monitor.snoop_out_ps[line] - u_monitor.snoop_in_ps[line], sample));
      if (sample > snoop_most)
        snoop_most = sample;
      if (sample < snoop_least)
        snoop_least = sample;
    end

    info($sformatf("latency: copy-back %0d to %0d, snoop %0d to %0d agent cycles over %0d samples each",
                   copy_least, copy_most, snoop_least, snoop_most, SAMPLES));
    $display("FIGURE copyback_latency_cycles %0d", copy_most);
    $display("FIGURE snoop_latency_cycles %0d", snoop_most);
    if (counted(copy_most > 5))
      fail($sformatf("copy-back latency %0d agent cycles, over 5", copy_most));
    if (counted(snoop_most > 5))
      fail($sformatf("snoop latency %0d agent cycles, over 5", snoop_most));
  endtask

  // Run 3: copy-back handshake against a snoop of the same line
  localparam int SWEEP_READY = 0;
  localparam int SWEEP_HELD  = 1;
  localparam int SWEEP_BEATS = 2;
  localparam int SWEEP_TX    = 3;
  localparam int SWEEP_FULL  = 4;
  bit sweep_covered[string];

  function automatic string sweep_mode_name(int mode);
    case (mode)
      SWEEP_READY: return "fab_snp_ready high";
      SWEEP_HELD:  return "fab_snp_ready held low";
      SWEEP_BEATS: return "write beats 24 cycles late";
      SWEEP_TX:    return "lnk_tx_ready low 60% of link cycles";
      default:     return "tracker full";
    endcase
  endfunction

  // Record where the copy-back's handshake fell and judge the home's data
  task automatic sweep_result(int mode, bit invalidate, int offset, addr_t line, int unsigned line_version, int errors_before);
    string where;
    string key;
    if (u_l2.snoop_cycle.exists(line)) begin
      where = $sformatf("the copy-back was taken at fab_req %0d cycles from the snoop's fab_snp transfer",
                        u_l2.request_cycle[line] - u_l2.snoop_cycle[line]);
      key = $sformatf("%0d/%0d/%0d", mode, invalidate, u_l2.request_cycle[line] - u_l2.snoop_cycle[line]);
    end else begin
      where = "the agent answered the snoop from the copy-back buffer";
      key = $sformatf("%0d/%0d/%0d", mode, invalidate, offset);
    end
    sweep_covered[key] = 1;
    // An answer without data to a snoop that a pending copy-back was handed
    // over before must be replaced from the buffer
    if (counted(u_home.answer_in_ps.exists(line) && !u_home.answer_had_data[line] && u_l2.snoop_cycle.exists(line) &&
                u_l2.request_cycle[line] <= u_l2.snoop_cycle[line] &&
                (!u_home.ack_out_ps.exists(line) || u_home.ack_out_ps[line] > u_home.answer_in_ps[line])))
      fail($sformatf("sweep offset %0d: the home got SnoopResp of line 0x%0h while its copy-back, handed over before the snoop, was pending; SnoopRespData from the buffer was due",
                     offset, line));
    if (counted(ra_tb_reference::version_at_home(line) != line_version))
      fail($sformatf("sweep offset %0d: the home holds version %0d of line 0x%0h, the L2's dirty data is version %0d",
                     offset, ra_tb_reference::version_at_home(line), line, line_version));
    info($sformatf("sweep %s, %s snoop, copy-back planned %0d cycles from the snoop's fab_snp transfer: %s; %s",
                   sweep_mode_name(mode), choose(invalidate, "invalidating", "shared"), offset, where,
                   choose(error_count == errors_before, "the home got the dirty line", "FAILED")));
  endtask

  task automatic sweep_case(int mode, bit invalidate, int offset, int snoop_cycles);
    addr_t line;
    int start;
    int expected;
    int acks;
    int unsigned line_version;
    int errors_before;
    errors_before = error_count;
    line = fresh_dirty();
    line_version = u_l2.version[line];
    wait_idle(800, "idle before the sweep case");
    acks = u_home.acks_out;
    align();
    start = u_l2.cycle;
    expected = start + snoop_cycles;
    if (mode == SWEEP_HELD) begin
      u_l2.snp_hold_until = expected + 8;
      expected = expected + 9;
    end
    if (mode == SWEEP_TX)
      u_home.ready_percent = 40;
    u_home.send_snoop(line, invalidate, 0);
    // The L2 has committed the copy-back; its request is taken at expected + offset
    void'(u_l2.copy_back(line, expected + offset - 1,
                         expected + offset - 1 + (mode == SWEEP_BEATS ? 24 : offset % 2 != 0 ? 2 : 0)));
    `WAIT_FOR(u_home.acks_out > acks && !u_home.snoop_pending(line), 800, "the snoop answer and the copy-back acknowledgement")
    u_home.ready_percent = 100;
    sweep_result(mode, invalidate, offset, line, line_version, errors_before);
  endtask

  // With every entry in use the copy-back waits at fab_req until an entry
  // retires, so the snoop is placed around that moment instead
  task automatic sweep_full_case(int offset, int snoop_cycles, int free_cycles, output int measured);
    addr_t line;
    int start;
    int release_at;
    int taken_at;
    int snoop_at;
    int acks;
    int unsigned line_version;
    int errors_before;
    errors_before = error_count;
    line = fresh_dirty();
    line_version = u_l2.version[line];
    if (u_home.reads_out < entries)
      void'(u_l2.read(fresh_line(), 0, 0));
    `WAIT_FOR(u_home.reads_out == entries, 400, "every tracker entry to hold a read")
    agent_cycles(20);
    acks = u_home.acks_out;
    align();
    start = u_l2.cycle;
    release_at = start + 12;
    taken_at = release_at + free_cycles;
    snoop_at = taken_at - offset - snoop_cycles;
    void'(u_l2.copy_back(line, start, start));
    // Send the snoop and free the entry in time order; a case with an
    // offset out of the sweep sends no snoop and only measures
    if (offset <= 5 && snoop_at < release_at) begin
      `WAIT_FOR(u_l2.cycle >= snoop_at, 100, "the cycle to send the snoop")
      u_home.send_snoop(line, 1, 0);
    end
    `WAIT_FOR(u_l2.cycle >= release_at, 100, "the cycle to free an entry")
    u_home.release_reads(1);
    if (offset <= 5 && snoop_at >= release_at) begin
      `WAIT_FOR(u_l2.cycle >= snoop_at, 100, "the cycle to send the snoop")
      u_home.send_snoop(line, 1, 0);
    end
    `WAIT_FOR(u_home.acks_out > acks && !u_home.snoop_pending(line), 800, "the snoop answer and the copy-back acknowledgement")
    measured = u_l2.request_cycle.exists(line) ? u_l2.request_cycle[line] - release_at : -1;
    if (offset <= 5)
      sweep_result(SWEEP_FULL, 1, offset, line, line_version, errors_before);
  endtask

  // Keep exactly count reads held at the home, every other entry free
  task automatic held_reads(int count);
    for (int k = u_l2.reads.size(); k < count; k++)
      void'(u_l2.read(fresh_line(), 0, 0));
    if (u_home.reads_out > count)
      u_home.release_reads(u_home.reads_out - count);
    `WAIT_FOR(u_home.reads_out == count && u_l2.reads.size() == count, 600, $sformatf("%0d reads held at the home", count))
    agent_cycles(20);
  endtask

  // The L2 answers a snoop with data while its copy-back of the line waits
  // at fab_req; the CopyBack then reaches the home after the answer and
  // must not be written there.
  task automatic guard_case();
    addr_t line;
    int errors_before;
    errors_before = error_count;
    held_reads(entries);
    line = fresh_dirty();
    void'(u_l2.copy_back(line, 0, 0));
    agent_cycles(10);
    if (counted(u_l2.request_cycle.exists(line)))
      fail("guard case: the copy-back was taken at fab_req with every entry in use");
    u_home.send_snoop(line, 1, 0);
    `WAIT_FOR(!u_home.snoop_pending(line), 300, "the L2's answer while its copy-back waits at fab_req")
    if (counted(!u_home.answer_had_data[line]))
      fail("guard case: the L2's answer for its dirty line reached the home without data");
    u_home.release_reads(1);
    `WAIT_FOR(u_home.copy_back_in_ps.exists(line), 300, "the CopyBack after the snoop answer")
    if (counted(u_home.copy_back_in_ps[line] < u_home.answer_in_ps[line]))
      fail("guard case: the CopyBack reached the home before the snoop answer that the L2 gave first");
    if (counted(u_home.copy_back_written[line]))
      fail("guard case: the home wrote a CopyBack that came after the snoop had taken the line");
    info($sformatf("guard: CopyBack of line 0x%0h reached the home after the L2's SnoopRespData and was not written; %s",
                   line, choose(error_count == errors_before, "passed", "FAILED")));
  endtask

  // A held answer without data for a copy-back that has retired goes out
  // unchanged, even when a new copy-back has the buffer line
  task automatic replace_retired_case();
    addr_t line_a;
    addr_t line_b;
    int tag_a;
    int start;
    int errors_before;
    errors_before = error_count;
    held_reads(entries - 1);
    line_a = fresh_dirty();
    line_b = fresh_dirty();
    u_l2.snp_hold_until = u_l2.cycle + 100000;
    u_home.send_snoop(line_a, 1, 0);
    `WAIT_FOR(fab_snp_valid && fab_snp_data[45:0] == line_a, 200, "the snoop of A on fab_snp")
    void'(u_l2.copy_back(line_a, 0, 0));
    `WAIT_FOR(u_l2.request_cycle.exists(line_a), 100, "the copy-back of A at fab_req")
    u_l2.answer_hold = 1;
    u_l2.snp_hold_until = 0;
    `WAIT_FOR(u_l2.snoop_cycle.exists(line_a), 50, "the L2 to take the snoop of A")
    `WAIT_FOR(u_home.tag_of_line(line_a) >= 0, 300, "the CopyBack of A at the home")
    tag_a = u_home.tag_of_line(line_a);
    u_home.hold_ack_line[line_b] = 1;
    `WAIT_FOR(u_home.ack_out_ps.exists(line_a), 300, "the CopyBackAck of A")
    agent_cycles(30);
    start = u_l2.cycle;
    void'(u_l2.copy_back(line_b, 0, 0));
    // The agent may keep A's entry until the L2 answers, which leaves no case to test
    `WAIT_FOR(u_home.tag_of_line(line_b) >= 0 || u_l2.cycle > start + 150, 300, "the copy-back of B at fab_req")
    if (u_home.tag_of_line(line_b) < 0) begin
      info("replace: B was not allocated while the L2 held its answer for A, so the agent kept A's entry; the answer is released first");
      u_l2.answer_hold = 0;
    end
    `WAIT_FOR(u_home.tag_of_line(line_b) >= 0, 300, "the CopyBack of B in the freed entry")
    if (counted(u_home.tag_of_line(line_b) != tag_a))
      fail($sformatf("replace case: B took entry %0d, not the entry %0d that A freed with every other entry in use",
                     u_home.tag_of_line(line_b), tag_a));
    agent_cycles(10);
    u_l2.answer_hold = 0;
    `WAIT_FOR(!u_home.snoop_pending(line_a), 200, "the answer to the snoop of A")
    info($sformatf("replace: the held answer for retired copy-back A reached the home as %s while B held the buffer line; %s",
                   choose(u_home.answer_had_data[line_a], "SnoopRespData", "SnoopResp"),
                   choose(error_count == errors_before, "passed", "FAILED")));
    u_home.hold_ack_line.delete();
  endtask

  task automatic sweep_coverage(int mode, bit invalidate);
    for (int offset = -4; offset <= 4; offset++)
      if (counted(!sweep_covered.exists($sformatf("%0d/%0d/%0d", mode, invalidate, offset))))
        fail($sformatf("sweep %s %s: no case had the copy-back %0d cycles from the snoop's fab_snp transfer",
                       sweep_mode_name(mode), choose(invalidate, "invalidating", "shared"), offset));
  endtask

  task automatic run_snoop_sweep();
    int snoop_cycles;
    int free_cycles;
    int measured;
    deadline_ps = now_ps() + scaled_ps(80_000_000);
    power_up();
    u_home.delay_min = 4;
    u_home.delay_max = 4;
    calibrate_snoop(snoop_cycles);
    for (int mode = SWEEP_READY; mode <= SWEEP_TX; mode++)
      for (int invalidate = 0; invalidate < 2; invalidate++) begin
        for (int offset = -5; offset <= 5; offset++)
          sweep_case(mode, invalidate, offset, snoop_cycles);
        sweep_coverage(mode, invalidate);
      end

    // Fill the tracker; the first case, without a snoop, measures how long
    // after an entry is freed the waiting copy-back is taken
    register_write(REG_READ_CREDITS, 128);
    link_reset_and_wait("READ_CREDITS 128");
    u_home.hold_reads = 1;
    for (int k = 0; k < entries; k++)
      void'(u_l2.read(fresh_line(), 0, 0));
    `WAIT_FOR(u_home.reads_out == entries, 1000, "every tracker entry to hold a read")
    sweep_full_case(100, snoop_cycles, 0, free_cycles);
    info($sformatf("sweep: with the tracker full a waiting copy-back is taken %0d cycles after the home frees an entry", free_cycles));
    for (int offset = -5; offset <= 5; offset++) begin
      sweep_full_case(offset, snoop_cycles, free_cycles, measured);
      if (measured != free_cycles)
        info($sformatf("sweep: the copy-back was taken %0d cycles after the entry was freed", measured));
    end
    sweep_coverage(SWEEP_FULL, 1);
    guard_case();
    replace_retired_case();
    u_home.hold_reads = 0;
    settle(3000, "the held reads");
    register_write(REG_READ_CREDITS, 64);
    link_reset_and_wait("READ_CREDITS 64");
  endtask

  // Run 4: snoops against pending reads
  task automatic run_snoop_read();
    addr_t line;
    addr_t other;
    int snoop_cycles;
    int start;
    deadline_ps = now_ps() + scaled_ps(60_000_000);
    power_up();
    u_home.delay_min = 4;
    u_home.delay_max = 4;
    calibrate_snoop(snoop_cycles);

    // The home snoops a line whose read it holds: the snoop must reach the L2 at once
    for (int invalidate = 0; invalidate < 2; invalidate++) begin
      line = fresh_line();
      wait_idle(600, "idle before the read");
      u_home.hold_reads = 1;
      void'(u_l2.read(line, 1, 0));
      `WAIT_FOR(u_home.tag_of_line(line) >= 0, 200, "the read at the home")
      u_home.send_snoop(line, invalidate, 0);
      `WAIT_FOR(u_home.snoop_on_line.exists(line), 50, "the home to send its snoop")
      u_home.hold_reads = 0;
      `WAIT_FOR(u_l2.snoop_cycle.exists(line), 80, "the snoop on a read without data to reach the L2 (the home holds the data until it is answered)")
      if (counted(u_l2.read_done_cycle.exists(line)))
        fail("the read finished before the snoop that the home ordered first");
      `WAIT_FOR(u_l2.read_done_cycle.exists(line), 400, "the read after its snoop")
      info($sformatf("snoop before read-done (%s): passed to the L2 at once, read finished after it",
                     choose(invalidate, "invalidating", "shared")));
    end

    // The snoop meets the read in R1 or R2, before the read reaches the home
    for (int offset = -3; offset <= 3; offset++) begin
      line = fresh_line();
      wait_idle(600, "idle before the read");
      align();
      start = u_l2.cycle;
      u_home.send_snoop(line, 1, 0);
      void'(u_l2.read(line, 1, start + snoop_cycles - 3 + offset - 1));
      `WAIT_FOR(u_l2.snoop_cycle.exists(line) && u_l2.read_done_cycle.exists(line), 400, "the snoop and the read of one line")
      info($sformatf("snoop and read of one line, read taken %0d cycles from the snoop's S1: snoop reached the L2, read finished",
                     offset));
    end

    // After read-done the snoop waits until beat 1 has left fab_rdat, and
    // a later snoop to another line passes it
    for (int invalidate = 0; invalidate < 2; invalidate++) begin
      line  = fresh_line();
      other = fresh_line();
      wait_idle(600, "idle before the read");
      u_l2.rdat_hold = 1;
      void'(u_l2.read(line, 1, 0));
      `WAIT_FOR(u_home.beat1_ps.exists(line), 300, "ReadData of the read")
      agent_cycles(30);
      u_home.send_snoop(line, invalidate, 0);
      u_home.send_snoop(other, 1, 0);
      `WAIT_FOR(u_l2.snoop_cycle.exists(other), 120, "a later snoop to another line to pass the parked snoop")
      agent_cycles(40);
      if (counted(u_l2.snoop_cycle.exists(line)))
        fail("the snoop reached fab_snp while its read's data was still held at fab_rdat");
      u_l2.rdat_hold = 0;
      `WAIT_FOR(u_l2.read_done_cycle.exists(line) && u_l2.snoop_cycle.exists(line), 300, "the read and then its parked snoop")
      if (counted(u_l2.snoop_cycle[line] <= u_l2.read_done_cycle[line]))
        fail("the parked snoop reached fab_snp before the read's beat 1 had left fab_rdat");
      info($sformatf("snoop after read-done (%s): parked until beat 1 left fab_rdat, passed by a later snoop",
                     choose(invalidate, "invalidating", "shared")));
    end

    // Beat 1 leaves fab_rdat in each cycle around the snoop's S1 and S2,
    // after a stall of 0 to 3 cycles behind beat 0
    for (int gap = 0; gap < 4; gap++)
      for (int offset = -3; offset <= 3; offset++) begin
        int s1;
        line = fresh_line();
        wait_idle(600, "idle before the read");
        u_l2.rdat_hold = 1;
        void'(u_l2.read(line, 1, 0));
        `WAIT_FOR(u_home.beat1_ps.exists(line), 300, "ReadData of the read")
        agent_cycles(30);
        align();
        start = u_l2.cycle;
        s1 = start + snoop_cycles - 3;
        u_home.send_snoop(line, 1, 0);
        u_l2.rdat_gap = gap;
        u_l2.rdat_hold_until = s1 + offset - gap - 2;
        u_l2.rdat_hold = 0;
        `WAIT_FOR(u_l2.read_done_cycle.exists(line) && u_l2.snoop_cycle.exists(line) && !u_home.snoop_pending(line), 300,
                  "the read, its snoop at fab_snp and the snoop's answer at the home")
        if (counted(u_l2.snoop_cycle[line] <= u_l2.read_done_cycle[line]))
          fail($sformatf("park sweep: the snoop reached fab_snp before beat 1 left fab_rdat (gap %0d, offset %0d)", gap, offset));
        info($sformatf("park sweep: beat 1 left fab_rdat %0d cycles from the snoop's S1 after a stall of %0d, snoop at fab_snp %0d cycles after it",
                       u_l2.read_done_cycle[line] - s1, gap, u_l2.snoop_cycle[line] - u_l2.read_done_cycle[line]));
        u_l2.rdat_gap = 0;
      end

    // A parked snoop blocks nothing behind it in the receive queue
    begin
      addr_t copies[$];
      addr_t reads[$];
      int acks;
      logic [31:0] status;
      line = fresh_line();
      wait_idle(600, "idle before the parked snoop");
      u_l2.rdat_hold = 1;
      void'(u_l2.read(line, 1, 0));
      `WAIT_FOR(u_home.beat1_ps.exists(line), 300, "ReadData of the read")
      agent_cycles(30);
      u_home.send_snoop(line, 1, 0);
      agent_cycles(30);
      acks = u_home.acks_out;
      for (int k = 0; k < 6; k++) begin
        copies.push_back(fresh_dirty());
        void'(u_l2.copy_back(copies[k], 0, 0));
      end
      for (int k = 0; k < 4; k++) begin
        reads.push_back(fresh_line());
        void'(u_l2.read(reads[k], 0, 0));
      end
      `WAIT_FOR(u_home.acks_out == acks + 6 && u_home.reads_out == 0, 600, "acknowledgements and ReadData behind the parked snoop")
      agent_cycles(100);
      register_read(REG_STATUS, status);
      expect_equal(status[15:8], 5, "entries in use with a parked snoop, its read and four reads behind it at fab_rdat");
      expect_equal(u_home.credits, QUEUE_SLOTS, "receive-queue slots back at the home while the snoop is parked");
      if (counted(u_l2.snoop_cycle.exists(line)))
        fail("the parked snoop reached fab_snp while its read's data was held at fab_rdat");
      u_l2.rdat_hold = 0;
      `WAIT_FOR(u_l2.read_done_cycle.exists(line) && u_l2.snoop_cycle.exists(line) && !u_home.snoop_pending(line), 300,
                "the read and then its parked snoop")
      info("parked snoop: six acknowledgements and four read-dones behind it were taken and their slots returned");
    end

    // A read that the home grants with an error
    line = fresh_line();
    u_home.error_next = 1;
    void'(u_l2.read(line, 0, 0));
    `WAIT_FOR(u_l2.read_done_cycle.exists(line), 400, "the read that the home grants with an error")
    info("read granted with an error by the home: two beats with resp 2 and zero data");
  endtask

  // Run 5: every valid-slot pattern, and a credit loop longer than the queue
  // S0 pops two acknowledgements a cycle, so 32 of them arriving over 6
  // agent cycles leave the queue about 10 cycles after the last flit, and
  // their slots are back about 8 cycles later. One pop a cycle would take
  // 16 cycles more.
  localparam int BURST_LIMIT = 26;

  task automatic run_rx_queue();
    int burst_start;
    int burst_cycles;
    addr_t lines[4];
    addr_t pool[$];
    int order[16];
    logic [31:0] status;
    logic [3:0] snoop_mask;
    deadline_ps = now_ps() + scaled_ps(80_000_000);
    power_up();
    u_home.delay_min = 4;
    u_home.delay_max = 4;

    // Copy-backs whose acknowledgements fill the patterns
    u_home.hold_acks = 1;
    for (int k = 0; k < 48; k++)
      void'(u_l2.copy_back(fresh_dirty(), 0, 0));
    `WAIT_FOR(u_home.copy_backs_out == 48, 800, "48 copy-backs at the home")
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < 16; k++)
        order[k] = k;
      for (int k = 15; k > 0; k--) begin
        int other_index;
        int swap;
        other_index = $urandom_range(k);
        swap = order[k];
        order[k] = order[other_index];
        order[other_index] = swap;
      end
      snoop_mask = round == 0 ? 4'b0000 : round == 1 ? 4'b1010 : 4'b1111;
      u_l2.snp_ready_percent = round == 2 ? 30 : 100;
      for (int k = 0; k < 16; k++) begin
        for (int slot = 0; slot < 4; slot++)
          lines[slot] = fresh_line();
        u_home.send_pattern(order[k][3:0], order[k][3:0] & snoop_mask, lines);
      end
      `WAIT_FOR(u_home.pattern_jobs.size() == 0 && u_home.snoops_active() == 0, 2000, "every message of the round")
      agent_cycles(60);
      register_read(REG_STATUS, status);
      expect_equal(status[15:8], round == 0 ? 16 : 0, $sformatf("entries in use after pattern round %0d", round));
      info($sformatf("queue patterns: round %0d sent all 16 patterns back to back (%s)", round,
                     choose(round == 0, "acknowledgements only", choose(round == 1, "acknowledgements and snoops", "snoops only, fab_snp_ready low 70% of cycles"))));
    end
    u_l2.snp_ready_percent = 100;
    `WAIT_FOR(u_home.credits == QUEUE_SLOTS, 400, "every receive-queue slot to come back")

    // Eight flits of four acknowledgements back to back
    for (int k = 0; k < 32; k++)
      void'(u_l2.copy_back(fresh_dirty(), 0, 0));
    `WAIT_FOR(u_home.copy_backs_out == 32, 800, "32 copy-backs at the home")
    agent_cycles(20);
    for (int k = 0; k < 8; k++) begin
      for (int slot = 0; slot < 4; slot++)
        lines[slot] = fresh_line();
      u_home.send_pattern(4'b1111, 4'b0000, lines);
    end
    `WAIT_FOR(u_home.pattern_jobs.size() == 0, 100, "the burst of acknowledgements")
    burst_start = u_l2.cycle;
    `WAIT_FOR(u_home.slots_held() == QUEUE_SLOTS, 200, "the slots of the burst")
    burst_cycles = u_l2.cycle - burst_start;
    info($sformatf("queue burst: 32 acknowledgements in 8 flits, every slot back at the home %0d agent cycles after the last flit", burst_cycles));
    if (counted(burst_cycles > BURST_LIMIT))
      fail($sformatf("the queue took %0d agent cycles to return the slots of 32 acknowledgements after the last flit, over %0d",
                     burst_cycles, BURST_LIMIT));

    // No copy-back credit or entry was lost: as many copy-backs as both
    // allow reach the home together
    for (int k = 0; k < (entries < 64 ? entries : 64); k++)
      void'(u_l2.copy_back(fresh_dirty(), 0, 0));
    `WAIT_FOR(u_home.copy_backs_out == (entries < 64 ? entries : 64), 1000, "a copy-back at the home for each copy-back credit or entry")
    u_home.hold_acks = 0;
    settle(1500, "the acknowledgements");
    info("queue patterns: no message lost, every credit back");

    // A credit loop longer than 64 agent cycles, with fab_snp_ready stalls
    for (int k = 0; k < 16; k++)
      pool.push_back(k < 8 ? fresh_dirty() : fresh_line());
    u_home.snoop_pool = pool;
    u_home.snoop_percent = 20;
    u_home.credit_delay = 90;
    u_home.delay_min = 20;
    u_home.delay_max = 80;
    for (int k = 0; k < 300; k++)
      void'(seed_dirty(46'h1300_0000_0000 + k));
    u_l2.workload_read_base = 46'h1400_0000_0000;
    u_l2.workload_copy_base = 46'h1300_0000_0000;
    u_l2.workload_lines     = 300;
    u_l2.workload_reads     = 0;
    u_l2.workload_copies    = 0;
    u_l2.workload_on        = 1;
    info("credit loop: home uses returned slots 90 link cycles late, with fab_snp_ready stalls");
    for (int k = 0; k < 6; k++) begin
      agent_cycles(150);
      u_l2.snp_hold_until = u_l2.cycle + 80;
    end
    `WAIT_FOR(u_l2.workload_reads >= 300 && u_l2.workload_copies >= 300, 4000, "the traffic of the credit loop")
    u_home.snoop_percent = 0;
    settle(4000, "the credit loop traffic");
    u_home.credit_delay = 0;
    info($sformatf("credit loop: %0d reads, %0d copy-backs and %0d snoops, none lost", u_l2.reads_done, u_l2.copy_backs_handed, u_l2.snoops_seen));
  endtask

  // Background traffic for the reset runs
  task automatic start_background(int lines);
    addr_t pool[$];
    for (int k = 0; k < lines; k++)
      pool.push_back(k % 3 == 0 ? fresh_dirty() : fresh_line());
    u_l2.pool = pool;
    u_l2.random_percent = 30;
    u_l2.dirty_percent = 60;
    u_l2.answer_delay_min = 0;
    u_l2.answer_delay_max = 4;
    u_home.delay_min = 8;
    u_home.delay_max = 60;
    u_home.snoop_pool = pool;
    u_home.snoop_percent = 3;
    u_l2.random_on = 1;
  endtask

  // Run 6: each reset alone, all together, with an access in the first cycle after each
  task automatic run_reset();
    addr_t first;
    addr_t copy_invalid;
    addr_t copy_shared;
    addr_t lost;
    int shared_tag;
    int sessions_before;
    int answers_before;
    int sent_before;
    ra_tb_reference::link_errors_exact = 0;
    deadline_ps = now_ps() + scaled_ps(150_000_000);
    power_up();
    info("reset: all three resets together for 40 ns from the start state opened a session");
    register_write(REG_READ_CREDITS, 60);
    register_write(REG_COPYBACK_CREDITS, 62);
    start_background(24);

    // Agent reset alone in mid-traffic, a read offered in the first cycle after it
    agent_cycles(300);
    #(scaled_ps(300) * 1ps);
    u_l2.random_on = 0;
    first = fresh_line();
    info("reset: agent reset alone in mid-traffic");
    assert_resets(1, 0, 0);
    #(RESET_PS * 1ps);
    void'(u_l2.read(first, 1, next_agent_cycle()));
    agent_rst_n = 1;
    wait_session("the agent reset");
    `WAIT_FOR(u_l2.read_done_cycle.exists(first), 800, "the read offered in the first cycle after the agent reset")
    register_expect(REG_READ_CREDITS, 60, "READ_CREDITS after the agent reset, which keeps the registers");
    expect_equal(u_home.read_limit, 60, "read credits of the session after the agent reset");
    info("reset: agent reset done, first read finished with the home's data");
    u_l2.random_on = 1;

    // Link reset alone: copy-backs hit by snoops, accesses in the first cycle after
    agent_cycles(300);
    copy_invalid = fresh_dirty();
    copy_shared  = fresh_dirty();
    u_home.hold_ack_line[copy_invalid] = 1;
    u_home.hold_ack_line[copy_shared]  = 1;
    void'(u_l2.copy_back(copy_invalid, 0, 0));
    void'(u_l2.copy_back(copy_shared, 0, 0));
    `WAIT_FOR(u_home.tag_of_line(copy_invalid) >= 0 && u_home.tag_of_line(copy_shared) >= 0, 600, "the two copy-backs at the home")
    u_home.send_snoop(copy_invalid, 1, 0);
    u_home.send_snoop(copy_shared, 0, 0);
    `WAIT_FOR(!u_home.snoop_pending(copy_invalid) && !u_home.snoop_pending(copy_shared), 600, "answers from the copy-back buffer")
    shared_tag = u_home.tag_of_line(copy_shared);
    u_l2.random_on = 0;
    first = fresh_line();
    info("reset: link reset alone in mid-traffic");
    assert_resets(0, 1, 0);
    #(RESET_PS * 1ps);
    link_rst_n = 1;
    void'(u_l2.read(first, 0, next_agent_cycle()));
    u_home.inject(slot_flit(copy_back_ack_slot(shared_tag)), 1, now_ps());
    fork
      begin
        logic [31:0] status;
        register_read(REG_STATUS, status);
      end
    join_none
    wait_session("the link reset");
    // A snoop never cancels the resend, so both copy-backs come again
    `WAIT_FOR(u_home.resent_line.exists(copy_shared) && u_home.resent_line.exists(copy_invalid), 800,
              "the resent CopyBacks of the copy-backs that a shared and an invalidating snoop hit")
    u_home.hold_ack_line.delete();
    `WAIT_FOR(u_l2.read_done_cycle.exists(first), 800, "the read offered in the first cycle after the link reset")
    info("reset: link reset done, the copy-backs hit by a shared and by an invalidating snoop were both resent");
    u_l2.random_on = 1;

    // cfg reset alone: registers back to their reset values, the session goes on
    register_write(REG_TRACKER_CAP, 100);
    agent_cycles(200);
    sessions_before = u_home.sessions;
    info("reset: cfg reset alone in mid-traffic");
    assert_resets(0, 0, 1);
    #(RESET_PS * 1ps);
    cfg_rst_n = 1;
    register_expect(REG_TRACKER_CAP, entries, "TRACKER_CAP in the first access after the cfg reset");
    register_expect(REG_READ_CREDITS, 64, "READ_CREDITS after the cfg reset");
    register_expect(REG_COPYBACK_CREDITS, 64, "COPYBACK_CREDITS after the cfg reset");
    register_expect(REG_ID, ID_VALUE, "ID after the cfg reset");
    expect_equal(u_home.sessions, sessions_before, "link sessions started by a cfg reset");
    info("reset: cfg reset done, registers at their reset values, link session kept");

    // All three together in mid-traffic
    agent_cycles(300);
    u_l2.random_on = 0;
    first = fresh_line();
    info("reset: all three resets together in mid-traffic");
    assert_resets(1, 1, 1);
    #(RESET_PS * 1ps);
    void'(u_l2.read(first, 1, next_agent_cycle()));
    u_home.inject(slot_flit(copy_back_ack_slot(5)), 1, now_ps());
    agent_rst_n = 1;
    link_rst_n  = 1;
    cfg_rst_n   = 1;
    register_expect(REG_TRACKER_CAP, entries, "TRACKER_CAP in the first access after all three resets");
    wait_session("all three resets");
    `WAIT_FOR(u_l2.read_done_cycle.exists(first), 800, "the read offered in the first cycle after all three resets")
    info("reset: all three together done");

    // cfg reset in each cycle of a register write crossing into the agent clock
    u_home.snoop_percent = 0;
    settle(3000, "quiet before the cfg reset sweep");
    for (int step = 0; step < 8; step++) begin
      logic [31:0] unused;
      @(posedge cfg_clk);
      fork
        u_reg.access(1, REG_TRACKER_CAP, 3, unused);
        begin
          #((cfg_period_ps / 2 + step * (cfg_period_ps / 2) + 700) * 1ps);
          assert_resets(0, 0, 1);
          #(RESET_PS * 1ps);
          cfg_rst_n = 1;
        end
      join
      register_expect(REG_TRACKER_CAP, entries, $sformatf("TRACKER_CAP after a cfg reset %0d half cycles into its write", step));
      u_home.hold_reads = 1;
      for (int k = 0; k < 6; k++)
        void'(u_l2.read(fresh_line(), 0, 0));
      `WAIT_FOR(u_home.reads_out == 6, 200, "six reads at the home, with the tracker cap back at its reset value")
      u_home.hold_reads = 0;
      settle(600, "the six reads");
    end
    info("reset: cfg reset swept over 8 half cycles of a TRACKER_CAP write, the agent's cap returned to its reset value each time");

    // A copy-back and the SnoopRespData that an invalidating snoop took from
    // its buffer line, both still in link transmit at a link reset
    lost = fresh_dirty();
    settle(1000, "quiet before the held CopyBack");
    u_home.ready_percent = 0;
    u_home.hold_ack_line[lost] = 1;
    void'(u_l2.copy_back(lost, 0, 0));
    `WAIT_FOR(u_l2.request_cycle.exists(lost), 100, "the copy-back taken at fab_req")
    agent_cycles(10);
    sent_before = u_home.snoops_out;
    u_home.send_snoop(lost, 1, 0);
    `WAIT_FOR(u_home.snoops_out > sent_before, 100, "the snoop of the held copy-back")
    agent_cycles(30);
    info("reset: link reset with a CopyBack and its SnoopRespData held in link transmit");
    pulse_resets(0, 1, 0);
    u_home.ready_percent = 100;
    wait_session("the link reset with the held CopyBack");
    `WAIT_FOR(u_home.resent_line.exists(lost), 800, "the resent CopyBack of the line whose snoop answer the reset cut")
    u_home.hold_ack_line.delete();
    settle(1000, "the resent CopyBack");
    ra_tb_reference::check_current(lost, "after the resent CopyBack");

    // Dirty snoop data in the data FIFO at a link reset: the agent keeps the
    // answer and sends it in the new session as a resent CopyBack
    lost = fresh_dirty();
    answers_before = u_l2.answers_given;
    u_home.send_snoop(lost, 1, 0);
    `WAIT_FOR(u_l2.answers_given > answers_before, 200, "the L2's data answer")
    // Time the reset from the edge of the answer's last transfer, which every
    // simulator records alike
    if (u_l2.last_answer_ps + scaled_ps(200) > now_ps())
      #((u_l2.last_answer_ps + scaled_ps(200) - now_ps()) * 1ps);
    info("reset: link reset right after the L2 gave dirty data in a snoop answer");
    pulse_resets(0, 1, 0);
    wait_session("the link reset after the data answer");
    settle(1000, "the link reset after the data answer");
    if (counted(!u_home.resent_line.exists(lost)))
      fail($sformatf("line 0x%0h: no resent CopyBack after a link reset cut the SnoopRespData that carried it", lost));
    ra_tb_reference::check_current(lost, "after a link reset took the SnoopRespData that carried it");

    // The L2 has taken the snoop but not answered when the link resets. Its
    // answer with data is kept and resent, and a read of the line handed
    // over after the reset reaches the home only after that CopyBack's
    // acknowledgement.
    lost = fresh_dirty();
    u_l2.answer_hold = 1;
    u_home.send_snoop(lost, 1, 0);
    `WAIT_FOR(u_l2.snoop_cycle.exists(lost), 200, "the snoop taken at fab_snp")
    agent_cycles(4);
    info("reset: link reset between the L2 taking a snoop of a dirty line and its answer");
    assert_resets(0, 1, 0);
    #(RESET_PS * 1ps);
    void'(u_l2.read(lost, 0, next_agent_cycle()));
    link_rst_n = 1;
    agent_cycles(10);
    u_l2.answer_hold = 0;
    wait_session("the link reset before the L2's answer");
    `WAIT_FOR(u_l2.read_done_cycle.exists(lost), 1000, "the read of the line after its kept answer")
    if (counted(!u_home.resent_line.exists(lost)))
      fail($sformatf("line 0x%0h: no resent CopyBack for the L2's answer given after the link reset", lost));
    info("reset: the answer given after the link reset was resent, and the read of its line followed it");

    // A read of a line whose old-session snoop the L2 has not answered waits
    // in R1 until that answer has been taken
    lost = fresh_line();
    u_l2.answer_hold = 1;
    u_home.send_snoop(lost, 1, 0);
    `WAIT_FOR(u_l2.snoop_cycle.exists(lost), 200, "the snoop taken at fab_snp")
    agent_cycles(4);
    info("reset: link reset with the L2's answer to a snoop still to come, and a read of that line after it");
    answers_before = u_l2.answers_given;
    assert_resets(0, 1, 0);
    #(RESET_PS * 1ps);
    void'(u_l2.read(lost, 0, next_agent_cycle()));
    link_rst_n = 1;
    wait_session("the link reset before the L2's clean answer");
    agent_cycles(60);
    if (counted(u_home.tag_of_line(lost) >= 0 || u_l2.read_done_cycle.exists(lost)))
      fail("a read reached the home while the L2 still owed its answer to an old-session snoop of the line");
    u_l2.answer_hold = 0;
    `WAIT_FOR(u_l2.read_done_cycle.exists(lost), 600, "the read after the L2's answer to the old snoop")
    info("reset: the read waited for the L2's answer to the old snoop of its line");

    // The same with the read offered once the session is open and the home's
    // snoop of the line resent late, so that the old snoop at the L2 alone
    // holds the read when it first reaches R1
    lost = fresh_line();
    u_l2.answer_hold = 1;
    u_home.send_snoop(lost, 1, 0);
    `WAIT_FOR(u_l2.snoop_cycle.exists(lost), 200, "the snoop taken at fab_snp")
    agent_cycles(4);
    info("reset: link reset with the L2's answer still to come, the home's snoop resent late, and a read of that line");
    u_home.resend_snoop_wait = 80;
    assert_resets(0, 1, 0);
    #(RESET_PS * 1ps);
    link_rst_n = 1;
    wait_session("the link reset before the L2's answer, with the snoop resent late");
    agent_cycles(6);
    void'(u_l2.read(lost, 0, next_agent_cycle()));
    agent_cycles(40);
    if (counted(u_home.tag_of_line(lost) >= 0 || u_l2.read_done_cycle.exists(lost)))
      fail("a read reached the home before the resent snoop while the L2 still owed its answer to the old snoop of the line");
    u_l2.answer_hold = 0;
    u_home.resend_snoop_wait = 0;
    `WAIT_FOR(u_l2.read_done_cycle.exists(lost), 600, "the read after the L2's answer to the old snoop")
    info("reset: the read waited for the old snoop's answer with no new snoop of the line in the agent");
  endtask

  // Run 7: a reset in each link cycle of transfers across the clock crossings
  task automatic run_reset_sweep();
    addr_t read_a;
    addr_t read_d;
    addr_t copy_b;
    addr_t copy_e;
    addr_t snoop_c;
    int errors_before;
    int resends_before;
    ra_tb_reference::link_errors_exact = 0;
    deadline_ps = now_ps() + scaled_ps(150_000_000);
    power_up();
    u_home.delay_min = 2;
    u_home.delay_max = 4;
    for (int which = 0; which < 2; which++)
      for (int step = 0; step < 14; step++) begin
        // A read and a copy-back whose answers the home holds
        read_d = fresh_line();
        copy_e = fresh_dirty();
        u_home.hold_reads = 1;
        u_home.hold_acks = 1;
        void'(u_l2.read(read_d, 1, 0));
        void'(u_l2.copy_back(copy_e, 0, 0));
        `WAIT_FOR(u_home.reads_out == 1 && u_home.copy_backs_out == 1, 300, "the held read and copy-back at the home")
        errors_before = u_l2.error_responses;
        resends_before = u_home.resends_in;
        // Both directions at once: new requests out, the held answers and a snoop in
        read_a  = fresh_line();
        copy_b  = fresh_dirty();
        snoop_c = fresh_line();
        align();
        void'(u_l2.read(read_a, 0, u_l2.cycle));
        void'(u_l2.copy_back(copy_b, u_l2.cycle, u_l2.cycle));
        u_home.hold_reads = 0;
        u_home.hold_acks = 0;
        u_home.send_snoop(snoop_c, 1, 0);
        #((step * link_period_ps + scaled_ps(150)) * 1ps);
        pulse_resets(which == 1, which == 0, 0);
        wait_session($sformatf("the %s reset", choose(which == 1, "agent", "link")));
        settle(2000, "the transactions across the reset");
        info($sformatf("reset sweep: %s reset %0d link cycles into the crossings: %0d error responses, %0d copy-backs resent",
                       choose(which == 1, "agent", "link"), step, u_l2.error_responses - errors_before, u_home.resends_in - resends_before));
      end
  endtask

  // Run 8: the register port
  localparam int REQUEST_WAIT_DEPTH = 3;

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] samples[7];
    logic [7:0]  unlisted[7];
    int handed;
    deadline_ps = now_ps() + scaled_ps(120_000_000);

    // STATUS while the agent reset still holds the link domain in reset
    #(100ps);
    agent_rst_n = 0;
    link_rst_n  = 0;
    cfg_rst_n   = 0;
    #(RESET_PS * 1ps);
    cfg_rst_n = 1;
    register_read(REG_STATUS, value);
    expect_equal(value[0], 0, "STATUS session open with the agent and link in reset");
    expect_equal(value[15:8], 0, "STATUS entries in use with the agent in reset");
    expect_equal(value[16], 1, "STATUS link in reset while the agent reset holds it");
    register_expect(REG_ID, ID_VALUE, "ID with the agent in reset");
    agent_rst_n = 1;
    link_rst_n  = 1;
    wait_session("the agent and link resets");

    // Reset values
    register_expect(REG_ID, ID_VALUE, "ID");
    register_expect(REG_READ_CREDITS, 64, "READ_CREDITS reset value");
    register_expect(REG_COPYBACK_CREDITS, 64, "COPYBACK_CREDITS reset value");
    learn_entries();
    register_expect(REG_STATUS, 32'h0000_0001, "STATUS with the session open and no entry in use");
    register_expect(REG_HOME_ERRORS, 0, "HOME_ERRORS reset value");
    register_expect(REG_READ_ERRORS, 0, "READ_ERRORS reset value");
    register_expect(REG_FABRIC_ERRORS, 0, "FABRIC_ERRORS reset value");
    register_expect(REG_LINK_ERRORS, 0, "LINK_ERRORS reset value");
    info("registers: reset values read");

    // Values out of range are stored as the nearest limit
    samples = '{32'd0, 32'd1, 32'd64, 32'd128, 32'd129, 32'h8000_0001, 32'hFFFF_FFFF};
    foreach (samples[k]) begin
      register_write(REG_READ_CREDITS, samples[k]);
      register_expect(REG_READ_CREDITS, clamp(samples[k], 1, 128), $sformatf("READ_CREDITS after writing 0x%0h", samples[k]));
      register_write(REG_COPYBACK_CREDITS, samples[k]);
      register_expect(REG_COPYBACK_CREDITS, clamp(samples[k], 1, 128), $sformatf("COPYBACK_CREDITS after writing 0x%0h", samples[k]));
      register_write(REG_TRACKER_CAP, samples[k]);
      register_expect(REG_TRACKER_CAP, clamp(samples[k], 1, entries), $sformatf("TRACKER_CAP after writing 0x%0h", samples[k]));
    end
    register_write(REG_READ_CREDITS, 64);
    register_write(REG_COPYBACK_CREDITS, 64);
    register_write(REG_TRACKER_CAP, entries);
    info("registers: read-write registers clamp to their ranges");

    // Read-only registers and unlisted addresses
    register_write(REG_ID, 32'h0);
    register_expect(REG_ID, ID_VALUE, "ID after a write");
    register_write(REG_STATUS, 32'hFFFF_FFFF);
    register_expect(REG_STATUS, 32'h0000_0001, "STATUS after a write");
    unlisted = '{8'h24, 8'h40, 8'h80, 8'hFC, 8'h01, 8'h06, 8'h13};
    foreach (unlisted[k]) begin
      register_write(unlisted[k], 32'hFFFF_FFFF);
      register_expect(unlisted[k], 0, $sformatf("unlisted address 0x%02h", unlisted[k]));
    end
    register_expect(REG_READ_CREDITS, 64, "READ_CREDITS after writes to unlisted addresses");
    register_expect(REG_COPYBACK_CREDITS, 64, "COPYBACK_CREDITS after writes to unlisted addresses");
    register_expect(REG_TRACKER_CAP, entries, "TRACKER_CAP after writes to unlisted addresses");
    info("registers: read-only registers and unlisted addresses ignore writes");

    // Counters count their events, and a write clears one counter alone
    for (int k = 0; k < 3; k++)
      u_l2.reserved_request(fresh_line(), 0);
    wait_idle(200, "the reserved requests");
    for (int k = 0; k < 2; k++)
      u_l2.stray_answer(0);
    ra_tb_reference::expected_fabric_errors += 2;
    wait_idle(200, "the stray snoop answers");
    u_home.inject(slot_flit(copy_back_ack_slot(77)), 1, 0);
    ra_tb_reference::expected_home_errors++;
    u_home.inject(slot_flit(typed_slot(4'hE, 0)), 0, 0);
    ra_tb_reference::expected_link_errors++;
    agent_cycles(60);
    register_expect(REG_FABRIC_ERRORS, 5, "FABRIC_ERRORS after three reserved requests and two stray snoop answers");
    register_expect(REG_HOME_ERRORS, 1, "HOME_ERRORS after a CopyBackAck for an idle entry");
    register_expect(REG_LINK_ERRORS, 1, "LINK_ERRORS after a slot of type 0xE");
    register_write(REG_FABRIC_ERRORS, 32'h1234);
    register_expect(REG_FABRIC_ERRORS, 0, "FABRIC_ERRORS after a write");
    register_expect(REG_HOME_ERRORS, 1, "HOME_ERRORS after FABRIC_ERRORS was cleared");
    register_write(REG_HOME_ERRORS, 32'h0);
    register_expect(REG_HOME_ERRORS, 0, "HOME_ERRORS after a write");
    register_expect(REG_LINK_ERRORS, 1, "LINK_ERRORS after HOME_ERRORS was cleared");
    register_write(REG_LINK_ERRORS, 32'hFFFF_FFFF);
    register_expect(REG_LINK_ERRORS, 0, "LINK_ERRORS after a write");
    info("registers: counters count and clear one at a time");

    // Credit limits wait for the next session
    register_write(REG_READ_CREDITS, 3);
    register_write(REG_COPYBACK_CREDITS, 2);
    u_home.hold_reads = 1;
    for (int k = 0; k < 6; k++)
      void'(u_l2.read(fresh_line(), 0, 0));
    `WAIT_FOR(u_home.reads_out == 6, 300, "six reads under the limits of the open session")
    agent_cycles(20);
    register_read(REG_STATUS, value);
    expect_equal(value[15:8], 6, "STATUS entries in use with six reads held");
    u_home.release_reads(5);
    `WAIT_FOR(u_home.reads_out == 1, 300, "five of the reads to finish")
    agent_cycles(40);

    // A long link reset with one read outstanding, and STATUS inside it
    assert_resets(0, 1, 0);
    register_read(REG_STATUS, value);
    expect_equal(value[16], 1, "STATUS link in reset during a link reset");
    expect_equal(value[0], 0, "STATUS session open during a link reset");
    link_rst_n = 1;
    wait_session("the long link reset");
    u_home.hold_reads = 0;
    u_home.read_release = 0;
    wait_idle(400, "the read that the link reset ended");
    register_expect(REG_READ_ERRORS, 1, "READ_ERRORS after a link reset ended one read");
    register_write(REG_READ_ERRORS, 0);
    register_expect(REG_READ_ERRORS, 0, "READ_ERRORS after a write");

    // The new session has 3 read and 2 copy-back credits
    u_home.hold_reads = 1;
    u_home.hold_acks = 1;
    for (int k = 0; k < 6; k++)
      void'(u_l2.read(fresh_line(), 0, 0));
    for (int k = 0; k < 3; k++)
      void'(u_l2.copy_back(fresh_dirty(), 0, 0));
    `WAIT_FOR(u_home.reads_out == 3, 300, "three reads at the home")
    agent_cycles(80);
    expect_equal(u_home.reads_out, 3, "reads at the home with READ_CREDITS 3");
    expect_equal(u_home.copy_backs_out, 0, "copy-backs at the home while earlier reads wait for credit");
    for (int k = 0; k < 6; k++) begin
      u_home.release_reads(1);
      agent_cycles(60);
    end
    `WAIT_FOR(u_home.copy_backs_out == 2, 300, "two copy-backs at the home")
    agent_cycles(60);
    expect_equal(u_home.copy_backs_out, 2, "copy-backs at the home with COPYBACK_CREDITS 2");
    u_home.hold_reads = 0;
    u_home.hold_acks = 0;
    settle(600, "the credit-limited requests");
    info("registers: credit limits took effect at the next session and held");
    register_write(REG_READ_CREDITS, 64);
    register_write(REG_COPYBACK_CREDITS, 64);
    link_reset_and_wait("the restored credit limits");

    // Tracker cap lowered while entries are in use
    u_home.hold_reads = 1;
    for (int k = 0; k < 10; k++)
      void'(u_l2.read(fresh_line(), 0, 0));
    `WAIT_FOR(u_home.reads_out == 10, 300, "ten reads at the home")
    agent_cycles(20);
    register_read(REG_STATUS, value);
    expect_equal(value[15:8], 10, "STATUS entries in use with ten reads held");
    register_write(REG_TRACKER_CAP, 4);
    agent_cycles(8);
    handed = ra_tb_reference::requests.size();
    for (int k = 0; k < 6; k++)
      void'(u_l2.read(fresh_line(), 0, 0));
    agent_cycles(120);
    expect_equal(u_home.reads_out, 10, "reads at the home after TRACKER_CAP fell to 4 with 10 entries in use");
    if (counted(ra_tb_reference::requests.size() - handed > REQUEST_WAIT_DEPTH))
      fail($sformatf("%0d requests were taken at fab_req with the tracker over its cap, more than R1 and the two-entry skid buffer hold",
                     ra_tb_reference::requests.size() - handed));
    u_home.release_reads(7);
    agent_cycles(150);
    expect_equal(u_home.reads_out, 4, "reads at the home once three entries of the ten remain under TRACKER_CAP 4");
    register_read(REG_STATUS, value);
    expect_equal(value[15:8], 4, "STATUS entries in use at TRACKER_CAP 4");
    u_home.release_reads(2);
    agent_cycles(150);
    expect_equal(u_home.reads_out, 4, "reads at the home after two more finished under TRACKER_CAP 4");
    register_write(REG_TRACKER_CAP, entries);
    u_home.hold_reads = 0;
    u_home.read_release = 0;
    settle(800, "the reads after TRACKER_CAP rose again");

    // A cap of one entry serializes the requests
    register_write(REG_TRACKER_CAP, 1);
    for (int k = 0; k < 3; k++)
      void'(u_l2.read(fresh_line(), 0, 0));
    void'(u_l2.copy_back(fresh_dirty(), 0, 0));
    settle(800, "the requests under TRACKER_CAP 1");
    register_write(REG_TRACKER_CAP, entries);
    info("registers: TRACKER_CAP held new allocations until entries in use fell under it");
  endtask

  // Run 9: unexpected messages from the home are dropped and counted, in
  // HOME_ERRORS by the agent domain and in LINK_ERRORS by link receive
  task automatic home_error(string what, flit_t flit, int cost, bit two = 0, flit_t second = '0);
    u_home.inject(flit, two ? 0 : cost, 0);
    if (two)
      u_home.inject(second, cost, 0);
    ra_tb_reference::expected_home_errors++;
    agent_cycles(60);
    register_expect(REG_HOME_ERRORS, ra_tb_reference::expected_home_errors, $sformatf("HOME_ERRORS after %s", what));
    register_expect(REG_LINK_ERRORS, ra_tb_reference::expected_link_errors, $sformatf("LINK_ERRORS after %s", what));
    info($sformatf("home errors: %s counted in HOME_ERRORS", what));
  endtask

  task automatic link_error(string what, flit_t flit, int cost = 0);
    u_home.inject(flit, cost, 0);
    ra_tb_reference::expected_link_errors++;
    agent_cycles(60);
    register_expect(REG_LINK_ERRORS, ra_tb_reference::expected_link_errors, $sformatf("LINK_ERRORS after %s", what));
    register_expect(REG_HOME_ERRORS, ra_tb_reference::expected_home_errors, $sformatf("HOME_ERRORS after %s", what));
    info($sformatf("home errors: %s counted in LINK_ERRORS", what));
  endtask

  task automatic run_home_errors();
    addr_t copy_line;
    addr_t second_line;
    addr_t read_line;
    addr_t snoop_line_a;
    int copy_tag;
    int second_tag;
    int read_tag;
    int idle_tag;
    int seen;
    beat_t junk;
    beat_t disguised;
    logic [3:0] unknown_kinds[4];
    logic [3:0] home_only[5];
    logic [31:0] status;
    deadline_ps = now_ps() + scaled_ps(80_000_000);
    power_up();
    u_home.delay_min = 4;
    u_home.delay_max = 4;
    junk = line_beat(46'h3FFF_FFFF_FFFF, 77, 0);

    // Entries to aim at: two copy-backs with their acknowledgements held, a held read
    copy_line = fresh_dirty();
    second_line = fresh_dirty();
    read_line = fresh_line();
    u_home.hold_ack_line[copy_line] = 1;
    u_home.hold_ack_line[second_line] = 1;
    u_home.hold_reads = 1;
    void'(u_l2.copy_back(copy_line, 0, 0));
    void'(u_l2.copy_back(second_line, 0, 0));
    void'(u_l2.read(read_line, 1, 0));
    `WAIT_FOR(u_home.tag_of_line(copy_line) >= 0 && u_home.tag_of_line(second_line) >= 0 && u_home.tag_of_line(read_line) >= 0,
              300, "the copy-backs and the read at the home")
    copy_tag = u_home.tag_of_line(copy_line);
    second_tag = u_home.tag_of_line(second_line);
    read_tag = u_home.tag_of_line(read_line);
    idle_tag = (read_tag + 37) % entries;
    while (u_home.transactions[idle_tag].active)
      idle_tag = (idle_tag + 1) % entries;

    // Messages that reach the agent domain
    home_error("a CopyBackAck for an idle entry", slot_flit(copy_back_ack_slot(idle_tag)), 1);
    home_error("a CopyBackAck for a pending read", slot_flit(copy_back_ack_slot(read_tag)), 1);
    home_error("a ReadData for an idle entry", read_data_flit(idle_tag, 0, RESP_SHARED, junk), 1,
               1, read_data_flit(idle_tag, 1, RESP_SHARED, junk));
    home_error("a ReadData for a pending copy-back", read_data_flit(copy_tag, 0, RESP_SHARED, junk), 1,
               1, read_data_flit(copy_tag, 1, RESP_SHARED, junk));
    u_home.hold_reads = 0;
    `WAIT_FOR(u_l2.read_done_cycle.exists(read_line), 300, "the held read after the errors aimed at it")
    info("home errors: the read and the copy-back that the errors named are still served normally");

    snoop_line_a = fresh_line();
    seen = u_l2.snoops_seen;
    u_l2.snp_hold_until = u_l2.cycle + 1000;
    u_home.send_snoop(snoop_line_a, 1, 0);
    `WAIT_FOR(u_home.snoop_on_line.exists(snoop_line_a), 50, "the first snoop to be sent")
    agent_cycles(40);
    home_error("a snoop while a snoop to its line is outstanding", slot_flit(snoop_slot(200, 1, snoop_line_a)), 1);
    u_l2.snp_hold_until = 0;
    `WAIT_FOR(!u_home.snoop_pending(snoop_line_a), 200, "the answer to the first snoop")
    agent_cycles(60);
    expect_equal(u_l2.snoops_seen - seen, 1, "snoops of the line at the L2");

    // A snoop between the two beats of a ReadData breaks the home rule. The
    // agent counts it and holds it until beat 1 has left fab_rdat.
    snoop_line_a = fresh_line();
    u_home.between_line.push_back(snoop_line_a);
    void'(u_l2.read(snoop_line_a, 0, 0));
    ra_tb_reference::expected_home_errors++;
    `WAIT_FOR(u_l2.read_done_cycle.exists(snoop_line_a) && u_l2.snoop_cycle.exists(snoop_line_a), 300,
              "the read and the snoop sent between its beats")
    if (counted(u_l2.snoop_cycle[snoop_line_a] <= u_l2.read_done_cycle[snoop_line_a]))
      fail("a snoop sent between the beats of a ReadData reached fab_snp before beat 1 left fab_rdat");
    `WAIT_FOR(!u_home.snoop_pending(snoop_line_a), 200, "the answer to the snoop sent between the beats")
    agent_cycles(60);
    register_expect(REG_HOME_ERRORS, ra_tb_reference::expected_home_errors, "HOME_ERRORS after a snoop between the beats of a ReadData");
    info("home errors: a snoop between the beats of a ReadData counted in HOME_ERRORS and ordered after the read");

    // Messages that link receive drops, one count for each flit
    link_error("a second SessionAck", slot_flit(session_ack_slot()));
    home_only = '{MSG_READ_SHARED, MSG_READ_UNIQUE, MSG_SNOOP_RESP, MSG_CREDIT_RETURN, MSG_SESSION_START};
    foreach (home_only[k])
      link_error($sformatf("a %s from the home", type_name(home_only[k])), slot_flit(typed_slot(home_only[k], 3)));
    // Their beats read as snoops if taken for slot flits
    disguised = junk;
    disguised[95:16]   = snoop_slot(201, 1, fresh_line());
    disguised[175:96]  = snoop_slot(202, 0, fresh_line());
    disguised[255:176] = snoop_slot(203, 1, fresh_line());
    link_error("a CopyBack flit from the home", data_flit(MSG_COPY_BACK, 3, 0, fresh_line(), disguised));
    link_error("a SnoopRespData flit from the home", data_flit(MSG_SNOOP_RESP_DATA, 3, 0, fresh_line(), disguised));
    unknown_kinds = '{4'h9, 4'hD, 4'hE, 4'hF};
    foreach (unknown_kinds[k])
      link_error($sformatf("a slot of the unknown type 0x%0h", unknown_kinds[k]), slot_flit(typed_slot(unknown_kinds[k], 1)));
    link_error("one flit with two dropped messages", slot_flit(typed_slot(MSG_READ_SHARED, 1), '0, typed_slot(4'h9, 2)));

    // A dropped message does not take the good one beside it, whichever
    // slot the dropped one stands in
    link_error("a dropped message in slot 2 beside an acknowledgement in slot 0",
               slot_flit(u_home.ack_now(copy_tag), '0, typed_slot(4'hD, 0)), 1);
    link_error("a dropped message in slot 0 beside an acknowledgement in slot 1",
               slot_flit(typed_slot(4'hD, 0), u_home.ack_now(second_tag)), 1);
    u_home.hold_ack_line.delete();
    agent_cycles(40);
    register_read(REG_STATUS, status);
    expect_equal(status[15:8], 0, "entries in use after acknowledgements beside dropped messages");

    // A flit between SessionStart and SessionAck
    u_home.session_ack_delay = 80;
    settle(600, "quiet before the link reset");
    pulse_resets(0, 1, 0);
    `WAIT_FOR(u_home.session_state == 1, 300, "SessionStart at the home")
    u_home.inject(slot_flit(snoop_slot(9, 1, fresh_line())), 0, 0);
    ra_tb_reference::expected_link_errors++;
    wait_session("the link reset with a late SessionAck");
    u_home.session_ack_delay = 4;
    agent_cycles(60);
    register_expect(REG_LINK_ERRORS, ra_tb_reference::expected_link_errors, "LINK_ERRORS after a snoop before SessionAck");
    info("home errors: a flit before SessionAck counted in LINK_ERRORS and dropped");
  endtask

  // A snoop of the line whose read holds the only credit or entry must be
  // answered while a later read waits in R1
  task automatic hold_in_order_case(string limit);
    addr_t line_a;
    addr_t line_b;
    int start;
    line_a = fresh_line();
    line_b = fresh_line();
    u_home.read_release = 0;
    u_home.hold_reads = 1;
    void'(u_l2.read(line_a, 0, 0));
    `WAIT_FOR(u_home.tag_of_line(line_a) >= 0, 300, "ReadShared A at the home")
    // At the cap fab_req_ready may stay low, and B then waits at fab_req
    start = u_l2.cycle;
    void'(u_l2.read(line_b, 0, 0));
    `WAIT_FOR(u_l2.request_cycle.exists(line_b) || u_l2.cycle >= start + 20, 100, "ReadShared B at fab_req")
    u_home.send_snoop(line_a, 1, 0);
    `WAIT_FOR(!u_home.snoop_pending(line_a), 300, $sformatf("the snoop answer for A while ReadShared B waits (%s)", limit))
    if (counted(u_l2.request_cycle.exists(line_b) && u_l2.snoop_cycle[line_a] <= u_l2.request_cycle[line_b]))
      fail("hold case: the snoop of A reached fab_snp before ReadShared B was taken at fab_req");
    if (counted(u_home.tag_of_line(line_b) >= 0))
      fail($sformatf("hold case: ReadShared B reached the home with %s", limit));
    u_home.release_reads(2);
    `WAIT_FOR(u_l2.read_done_cycle.exists(line_a) && u_l2.read_done_cycle.exists(line_b), 400, "both reads after the snoop answer")
    u_home.hold_reads = 0;
    u_home.read_release = 0;
    info($sformatf("credits: with %s the snoop answer of A passed ReadShared B waiting %s, both reads finished",
                   limit, choose(u_l2.request_cycle[line_b] < u_l2.snoop_cycle[line_a], "in the request pipeline", "at fab_req")));
  endtask

  // A copy-back waiting in R1 for the only copy-back credit is snooped,
  // then the pending one, and only then is the credit returned
  task automatic r1_hit_case();
    addr_t line_a;
    addr_t line_b;
    int snoops;
    line_a = fresh_dirty();
    line_b = fresh_dirty();
    u_home.ack_release = 0;
    u_home.hold_acks = 1;
    void'(u_l2.copy_back(line_a, 0, 0));
    `WAIT_FOR(u_home.tag_of_line(line_a) >= 0, 300, "copy-back A at the home")
    void'(u_l2.copy_back(line_b, 0, 0));
    `WAIT_FOR(u_l2.request_cycle.exists(line_b), 100, "copy-back B taken at fab_req")
    agent_cycles(10);
    snoops = u_home.snoops_out;
    u_home.send_snoop(line_b, 1, 0);
    u_home.send_snoop(line_a, 1, 0);
    `WAIT_FOR(u_home.snoops_out >= snoops + 2, 100, "the snoops of B and A")
    u_home.release_acks(1);
    `WAIT_FOR(!u_home.snoop_pending(line_a) && !u_home.snoop_pending(line_b) && u_home.copy_back_in_ps.exists(line_b), 400,
              "both snoop answers and the CopyBack of B after the CopyBackAck of A")
    if (counted(!u_home.answer_had_data[line_a]))
      fail("R1 case: the snoop of pending copy-back A was not answered from the buffer");
    if (counted(!u_home.answer_had_data[line_b]))
      fail("R1 case: the snoop of copy-back B, waiting in R1 when it was snooped, was not answered with the buffered line");
    u_home.hold_acks = 0;
    u_home.ack_release = 0;
    info("credits: snoops of a copy-back waiting in R1 for its credit and of the pending one both answered from the buffer");
  endtask

  // The last two free entries go to a read and a copy-back taken at fab_req
  // in consecutive cycles
  task automatic r1_r2_case();
    addr_t line_a;
    addr_t line_b;
    int start;
    u_home.hold_reads = 1;
    u_home.hold_acks = 1;
    for (int k = 0; k < entries - 2; k++)
      void'(u_l2.read(fresh_line(), 0, 0));
    `WAIT_FOR(u_home.reads_out == entries - 2, 1000, "all but two entries held by reads")
    line_a = fresh_line();
    line_b = fresh_dirty();
    align();
    start = u_l2.cycle;
    void'(u_l2.read(line_a, 0, start));
    void'(u_l2.copy_back(line_b, start, start));
    `WAIT_FOR(u_home.tag_of_line(line_a) >= 0 && u_home.tag_of_line(line_b) >= 0, 300, "the read and the copy-back at the home")
    if (counted(u_l2.request_cycle[line_b] != u_l2.request_cycle[line_a] + 1))
      fail($sformatf("R2 case: the read and the copy-back were taken %0d cycles apart, not in consecutive cycles",
                     u_l2.request_cycle[line_b] - u_l2.request_cycle[line_a]));
    if (counted(u_home.tag_of_line(line_a) == u_home.tag_of_line(line_b)))
      fail($sformatf("R2 case: the read and the copy-back both use tag %0d", u_home.tag_of_line(line_a)));
    info($sformatf("credits: the last two entries went to a read (tag %0d) and a copy-back (tag %0d) taken in consecutive cycles",
                   u_home.tag_of_line(line_a), u_home.tag_of_line(line_b)));
    u_home.hold_reads = 0;
    u_home.hold_acks = 0;
    settle(1500, "the held reads");
  endtask

  // Run 10: credits at zero and at their limits, tracker full, session start
  task automatic run_credits();
    int resends;
    int held;
    int errors;
    int waiting;
    addr_t first;
    addr_t lines[$];
    addr_t dirty;
    addr_t clean;
    logic [31:0] value;
    deadline_ps = now_ps() + scaled_ps(120_000_000);

    // The home answers SessionAck late; a read offered from the start waits for it
    u_home.session_ack_delay = 80;
    first = fresh_line();
    fork
      power_up();
      begin
        #(5ns);
        void'(u_l2.read(first, 0, 0));
      end
    join
    `WAIT_FOR(u_l2.read_done_cycle.exists(first), 600, "the read offered before the session opened")
    if (counted(ra_tb_reference::requests[0].time_ps < u_home.open_ps))
      fail("the first read was taken at fab_req before the home sent SessionAck");
    u_home.session_ack_delay = 4;
    info("credits: the first read waited for SessionAck");

    // One read credit: reads wait, copy-backs wait behind them, snoop answers pass
    register_write(REG_READ_CREDITS, 1);
    link_reset_and_wait("READ_CREDITS 1");
    u_home.hold_reads = 1;
    for (int k = 0; k < 4; k++)
      void'(u_l2.read(fresh_line(), 0, 0));
    void'(u_l2.copy_back(fresh_dirty(), 0, 0));
    `WAIT_FOR(u_home.reads_out == 1, 300, "the first read at the home")
    agent_cycles(80);
    expect_equal(u_home.reads_out, 1, "reads at the home with READ_CREDITS 1");
    expect_equal(u_home.copy_backs_out, 0, "copy-backs at the home behind reads that wait for credit");
    dirty = fresh_dirty();
    clean = fresh_line();
    u_home.send_snoop(dirty, 1, 0);
    u_home.send_snoop(clean, 0, 0);
    `WAIT_FOR(!u_home.snoop_pending(dirty) && !u_home.snoop_pending(clean), 300, "snoop answers while requests wait for a read credit")
    for (int k = 0; k < 4; k++) begin
      u_home.release_reads(1);
      agent_cycles(60);
    end
    u_home.hold_reads = 0;
    settle(600, "the reads under READ_CREDITS 1");
    info("credits: with one read credit the reads went one at a time, snoop answers did not wait");
    hold_in_order_case("READ_CREDITS 1");
    settle(600, "the reads of the hold case");

    // Two read credits and one copy-back credit
    register_write(REG_READ_CREDITS, 2);
    register_write(REG_COPYBACK_CREDITS, 1);
    link_reset_and_wait("READ_CREDITS 2 and COPYBACK_CREDITS 1");
    u_home.hold_reads = 1;
    u_home.hold_acks = 1;
    for (int k = 0; k < 3; k++)
      void'(u_l2.read(fresh_line(), 0, 0));
    void'(u_l2.copy_back(fresh_dirty(), 0, 0));
    void'(u_l2.read(fresh_line(), 0, 0));
    void'(u_l2.copy_back(fresh_dirty(), 0, 0));
    void'(u_l2.copy_back(fresh_dirty(), 0, 0));
    void'(u_l2.read(fresh_line(), 0, 0));
    `WAIT_FOR(u_home.reads_out == 2, 300, "two reads at the home")
    agent_cycles(60);
    expect_equal(u_home.reads_out, 2, "reads at the home with READ_CREDITS 2");
    expect_equal(u_home.copy_backs_out, 0, "copy-backs at the home behind the third read");
    for (int k = 0; k < 8; k++) begin
      u_home.release_reads(1);
      agent_cycles(40);
      u_home.release_acks(1);
      agent_cycles(40);
    end
    u_home.hold_reads = 0;
    u_home.hold_acks = 0;
    settle(800, "the requests under READ_CREDITS 2 and COPYBACK_CREDITS 1");
    info("credits: credit counts never went over their limits, requests kept their order");
    r1_hit_case();
    settle(800, "the copy-backs of the R1 case");
    register_write(REG_TRACKER_CAP, 1);
    agent_cycles(10);
    hold_in_order_case("TRACKER_CAP 1");
    register_write(REG_TRACKER_CAP, entries);
    settle(600, "the reads of the hold case");

    // 128 credits each, and every tracker entry in use
    register_write(REG_READ_CREDITS, 128);
    register_write(REG_COPYBACK_CREDITS, 128);
    link_reset_and_wait("128 credits each");
    u_home.hold_reads = 1;
    u_home.hold_acks = 1;
    for (int k = 0; k < 80; k++) begin
      void'(u_l2.read(fresh_line(), k % 2, 0));
      void'(u_l2.copy_back(fresh_dirty(), 0, 0));
    end
    `WAIT_FOR(u_home.reads_out + u_home.copy_backs_out == entries, 1500, "every tracker entry in use at the home")
    agent_cycles(100);
    expect_equal(u_home.reads_out + u_home.copy_backs_out, entries, "requests at the home with the tracker full");
    if (counted(ra_tb_reference::waiting_requests() > REQUEST_WAIT_DEPTH))
      fail($sformatf("%0d requests were taken at fab_req with the tracker full, more than R1 and the two-entry skid buffer hold",
                     ra_tb_reference::waiting_requests()));
    register_read(REG_STATUS, value);
    expect_equal(value[15:8], entries, "STATUS entries in use with the tracker full");
    u_home.serve_random = 1;
    u_home.hold_reads = 0;
    u_home.hold_acks = 0;
    settle(3000, "the full tracker to drain");
    u_home.serve_random = 0;

    // Fill every entry again and reset the link: each copy-back is resent and
    // each read ends with an error
    u_home.hold_reads = 1;
    u_home.hold_acks = 1;
    for (int k = 0; k < 40; k++) begin
      void'(u_l2.read(fresh_line(), k % 2, 0));
      void'(u_l2.copy_back(fresh_dirty(), 0, 0));
    end
    `WAIT_FOR(u_home.reads_out + u_home.copy_backs_out == entries, 1500, "every tracker entry in use again")
    agent_cycles(20);
    resends = u_home.resends_in;
    held = u_home.copy_backs_out;
    errors = u_l2.error_responses;
    waiting = u_home.reads_out;
    pulse_resets(0, 1, 0);
    u_home.hold_reads = 0;
    u_home.hold_acks = 0;
    wait_session("the link reset with every entry in use");
    settle(3000, "the requests across the link reset with every entry in use");
    if (counted(u_home.resends_in - resends < held))
      fail($sformatf("%0d of the %0d copy-backs pending at the link reset were resent", u_home.resends_in - resends, held));
    if (counted(u_l2.error_responses - errors < waiting))
      fail($sformatf("%0d of the %0d reads without read-done at the link reset ended with an error", u_l2.error_responses - errors, waiting));
    info($sformatf("credits: link reset with every entry in use, %0d copy-backs resent and %0d reads ended with an error",
                   u_home.resends_in - resends, u_l2.error_responses - errors));
    info("credits: tracker full, tags reused only after retirement");
    r1_r2_case();
    register_write(REG_READ_CREDITS, 64);
    register_write(REG_COPYBACK_CREDITS, 64);
    link_reset_and_wait("the restored credit limits");
  endtask

  // Runs 11 and 12: random traffic over a few lines, with every check on
  task automatic run_random();
    bit stalls;
    int lines;
    logic [31:0] value;
    addr_t pool[$];
    stalls = $test$plusargs("stalls");
    lines = stalls ? 10 : 24;
    deadline_ps = now_ps() + scaled_ps(80_000_000);
    power_up();
    for (int k = 0; k < lines; k++)
      pool.push_back(k % 3 == 0 ? fresh_dirty() : fresh_line());
    u_l2.pool               = pool;
    u_l2.random_percent     = stalls ? 50 : 35;
    u_l2.dirty_percent      = 60;
    u_l2.reserved_percent   = 1;
    u_l2.answer_delay_min   = 0;
    u_l2.answer_delay_max   = 6;
    u_l2.rdat_ready_percent = stalls ? 70 : 100;
    u_l2.snp_ready_percent  = stalls ? 60 : 100;
    u_home.delay_min        = 2;
    u_home.delay_max        = 60;
    u_home.unique_percent   = 20;
    u_home.snoop_pool       = pool;
    u_home.snoop_percent    = 5;
    u_home.slot_spread      = 1;
    u_home.interleave       = 1;
    u_home.ready_percent    = stalls ? 85 : 100;
    u_home.credit_delay     = stalls ? 30 : 4;
    u_l2.random_on = 1;
    info($sformatf("random: %0d lines, %s", lines, choose(stalls, "stalls on every channel", "no stalls")));
    for (int k = 0; k < 7; k++) begin
      agent_cycles(500);
      register_read(REG_STATUS, value);
      expect_equal(value[0], 1, "STATUS session open during random traffic");
    end
    u_l2.random_on = 0;
    u_home.snoop_percent = 0;
  endtask

  // Run 13: eight snoops parked between the beats of their reads fill the
  // outstanding-snoop table, and a ninth snoop stands in the receive queue
  // ahead of every beat 1 that the parked snoops wait for
  task automatic run_park_full();
    addr_t lines[$];
    addr_t ninth;
    int sent;
    int ahead;
    deadline_ps = now_ps() + scaled_ps(20_000_000);
    power_up();
    u_home.delay_min = 4;
    u_home.delay_max = 4;

    // Beat 0 of each read, then its snoop, with every beat 1 held at the home
    u_home.hold_beat1 = 1;
    for (int k = 0; k < 8; k++) begin
      lines.push_back(fresh_line());
      u_home.between_line.push_back(lines[k]);
      void'(u_l2.read(lines[k], 0, 0));
      ra_tb_reference::expected_home_errors++;
    end
    `WAIT_FOR(u_home.between_line.size() == 0 && u_home.between_due.size() == 0, 400,
              "beat 0 of each of eight reads and a snoop between its beats")
    agent_cycles(20);
    foreach (lines[k])
      if (counted(u_l2.snoop_cycle.exists(lines[k])))
        fail($sformatf("park full: the snoop of read %0d reached fab_snp with the table not yet full", k));

    // The ninth snoop stands ahead of every beat 1. One parked snoop goes
    // on toward the L2 to free a table entry for it.
    ninth = fresh_line();
    sent = u_home.snoops_out;
    u_home.send_snoop(ninth, 1, 0);
    `WAIT_FOR(u_home.snoops_out == sent + 1, 100, "the ninth snoop on the link")
    `WAIT_FOR(u_l2.snoop_cycle.exists(ninth), 200, "the ninth snoop at the L2 while every beat 1 is held")
    agent_cycles(40);
    ahead = 0;
    foreach (lines[k])
      if (u_l2.snoop_cycle.exists(lines[k]))
        ahead++;
    expect_equal(ahead, 1, "parked snoops at the L2 while every beat 1 is held");

    // The other seven wait for their reads
    u_home.hold_beat1 = 0;
    `WAIT_FOR(u_l2.reads_done >= 8 && !u_home.snoop_pending(ninth), 600, "the eight reads once the beats are sent")
    foreach (lines[k]) begin
      `WAIT_FOR(u_l2.snoop_cycle.exists(lines[k]) && !u_home.snoop_pending(lines[k]), 300, "each parked snoop and its answer")
      if (u_l2.snoop_cycle[lines[k]] <= u_l2.read_done_cycle[lines[k]])
        ahead--;
    end
    expect_equal(ahead, 0, "parked snoops at fab_snp before their read's beat 1, other than the one let through");
    agent_cycles(60);
    register_expect(REG_HOME_ERRORS, ra_tb_reference::expected_home_errors, "HOME_ERRORS after eight snoops between beats");
    info("park full: the ninth snoop passed eight parked snoops with one let through, and every read and snoop finished");
  endtask

  // Old snoops: a read of the line of the newest of one to eight snoops that
  // the L2 still owes an answer for across a link reset. Each round fills
  // one more place of the outstanding-snoop table, and the home resends its
  // snoops late, so that the old snoop at the L2 alone holds the read.
  task automatic run_old_snoops();
    addr_t lines[$];
    addr_t held;
    deadline_ps = now_ps() + scaled_ps(60_000_000);
    power_up();
    for (int count = 1; count <= 8; count++) begin
      // Snoops of fresh lines, each answer held at the L2
      lines.delete();
      u_l2.answer_hold = 1;
      for (int k = 0; k < count; k++) begin
        lines.push_back(fresh_line());
        u_home.send_snoop(lines[k], 1, 0);
      end
      held = lines[count - 1];
      foreach (lines[k])
        `WAIT_FOR(u_l2.snoop_cycle.exists(lines[k]), 300, $sformatf("snoop %0d of %0d taken at fab_snp", k + 1, count))
      agent_cycles(4);

      // Reset the link, then read the newest snoop's line
      info($sformatf("old snoops: link reset with %0d snoops at the L2, then a read of the newest one's line", count));
      u_home.resend_snoop_wait = 80;
      pulse_resets(0, 1, 0);
      wait_session($sformatf("the link reset with %0d snoops at the L2", count));
      agent_cycles(6);
      void'(u_l2.read(held, 0, next_agent_cycle()));
      agent_cycles(40);
      if (counted(u_home.tag_of_line(held) >= 0 || u_l2.read_done_cycle.exists(held)))
        fail($sformatf("old snoops: a read reached the home while the L2 still owed its answer to old snoop %0d of %0d, of the same line",
                       count, count));

      // Release the answers; the read follows them
      u_l2.answer_hold = 0;
      u_home.resend_snoop_wait = 0;
      `WAIT_FOR(u_l2.read_done_cycle.exists(held), 600, "the read after the L2's answers to the old snoops")
      settle(3000, $sformatf("the round with %0d old snoops", count));
      info($sformatf("old snoops: with %0d at the L2, the read of the newest one's line waited for its answer", count));
    end
  endtask

  // Run 15: four answers with data kept across a link reset wait for the
  // CopyBackAcks of their resends, eight snoops of dirty lines fill the
  // outstanding-snoop table, and a ninth snoop goes ahead of the acks. It
  // hangs with the RTL of release 1.0, where an acknowledgement takes effect
  // only when the receive queue reaches it.
  task automatic run_keep_full();
    addr_t kept[$];
    addr_t dirty[$];
    addr_t ninth;
    int sent;
    deadline_ps = now_ps() + scaled_ps(20_000_000);
    power_up();
    u_home.delay_min = 4;
    u_home.delay_max = 4;

    // Four snoops at the L2 with their answers owed at a link reset
    for (int k = 0; k < 4; k++) begin
      kept.push_back(fresh_dirty());
      u_home.hold_ack_line[kept[k]] = 1;
    end
    u_l2.answer_hold = 1;
    foreach (kept[k])
      u_home.send_snoop(kept[k], 1, 0);
    `WAIT_FOR(u_l2.snoop_cycle.exists(kept[3]), 300, "four snoops taken at fab_snp")
    agent_cycles(4);
    pulse_resets(0, 1, 0);
    u_l2.answer_hold = 0;
    wait_session("the link reset with four answers owed");
    `WAIT_FOR(u_home.resent_line.exists(kept[0]) && u_home.resent_line.exists(kept[3]), 600, "the four kept answers resent")
    agent_cycles(40);

    // Eight snoops of dirty lines, then a ninth ahead of the acknowledgements
    for (int k = 0; k < 8; k++)
      dirty.push_back(fresh_dirty());
    foreach (dirty[k])
      u_home.send_snoop(dirty[k], 1, 0);
    `WAIT_FOR(u_home.snoops_out >= 16, 300, "eight snoops of dirty lines")
    agent_cycles(60);
    ninth = fresh_line();
    sent = u_home.snoops_out;
    u_home.send_snoop(ninth, 1, 0);
    `WAIT_FOR(u_home.snoops_out == sent + 1, 100, "the ninth snoop")
    agent_cycles(20);
    u_home.hold_ack_line.delete();
    `WAIT_FOR(!u_home.snoop_pending(ninth) && !u_home.snoop_pending(dirty[7]), 1000,
              "every snoop answered once the acknowledgements of the resent lines are sent")
    info("keep full: every answer reached the home");
  endtask

  // Run 16: an error counter counts again right after the write that
  // cleared it, before any other register access. The clear must act once,
  // so the event after it is counted.
  task automatic run_counter_clear();
    deadline_ps = now_ps() + scaled_ps(20_000_000);
    power_up();
    for (int round = 0; round < 2; round++) begin
      // HOME_ERRORS
      register_write(REG_HOME_ERRORS, 32'h0);
      u_home.inject(slot_flit(copy_back_ack_slot(77)), 1, 0);
      ra_tb_reference::expected_home_errors++;
      agent_cycles(100);
      register_expect(REG_HOME_ERRORS, 1, "HOME_ERRORS after a clear and one CopyBackAck for an idle entry");

      // FABRIC_ERRORS
      register_write(REG_FABRIC_ERRORS, 32'h0);
      u_l2.stray_answer(0);
      ra_tb_reference::expected_fabric_errors++;
      wait_idle(200, "the stray snoop answer");
      agent_cycles(100);
      register_expect(REG_FABRIC_ERRORS, 1, "FABRIC_ERRORS after a clear and one stray snoop answer");
    end
    info("counter clear: HOME_ERRORS and FABRIC_ERRORS counted the event that followed each clear");
  endtask

  // Run 17: a snoop answered without data while lnk_tx_ready is held low and
  // reads fill the message FIFO. The answer must wait for room and still
  // reach the home.
  task automatic run_transmit_full();
    addr_t line;
    int taken;
    int answers_before;
    deadline_ps = now_ps() + scaled_ps(20_000_000);
    power_up();
    u_home.delay_min = 4;
    u_home.delay_max = 4;

    // Reads pile up behind the held link
    u_home.ready_percent = 0;
    taken = ra_tb_reference::requests.size();
    for (int k = 0; k < 24; k++)
      void'(u_l2.read(fresh_line(), 0, 0));
    `WAIT_FOR(ra_tb_reference::requests.size() - taken >= 16, 300, "16 reads taken at fab_req with lnk_tx_ready low")
    agent_cycles(60);

    // Snoop a line that the L2 does not hold
    line = fresh_line();
    answers_before = u_l2.answers_given;
    u_home.send_snoop(line, 1, 0);
    `WAIT_FOR(u_l2.answers_given > answers_before, 300, "the L2's answer without data")
    agent_cycles(60);
    info($sformatf("transmit full: snoop answered without data with %0d reads taken and lnk_tx_ready low", ra_tb_reference::requests.size() - taken));
    u_home.ready_percent = 100;
    `WAIT_FOR(!u_home.snoop_pending(line), 1000, "the answer without data at the home once lnk_tx_ready rose")
    settle(2000, "the reads held in link transmit");
    info("transmit full: the answer and all 24 reads reached the home");
  endtask

  // Run 18: three SnoopRespData held in link transmit at a link reset, swept
  // over 16 agent cycles of the answers' time. Every answer must come back
  // in the new session as a resent CopyBack.
  task automatic run_kept_in_transmit();
    addr_t lines[3];
    int answers_before;
    deadline_ps = now_ps() + scaled_ps(40_000_000);
    power_up();
    for (int offset = 0; offset < 16; offset++) begin
      foreach (lines[k])
        lines[k] = fresh_dirty();
      settle(1000, "quiet before the held SnoopRespData");
      u_home.ready_percent = 0;
      agent_cycles(offset);

      // Three answers, so that three buffer lines keep one each
      answers_before = u_l2.answers_given;
      foreach (lines[k])
        u_home.send_snoop(lines[k], 1, 0);
      `WAIT_FOR(u_l2.answers_given >= answers_before + 3, 300, "the L2's three answers with data")
      agent_cycles(30);
      pulse_resets(0, 1, 0);
      u_home.ready_percent = 100;
      wait_session("the link reset with the SnoopRespData held");
      settle(1000, "the link reset with the SnoopRespData held");
      foreach (lines[k]) begin
        if (counted(!u_home.resent_line.exists(lines[k])))
          fail($sformatf("line 0x%0h: no resent CopyBack after a link reset took the SnoopRespData held in link transmit (offset %0d)",
                         lines[k], offset));
        ra_tb_reference::check_current(lines[k], $sformatf("after a link reset took its held SnoopRespData (offset %0d)", offset));
      end
    end
    info("kept in transmit: all 48 held answers were resent after the link reset");
  endtask

  // Run 19: the L2 reads a line that it has just copied back, while the
  // home holds the CopyBackAck. Another request is taken at fab_req right
  // behind the copy-back, so when the copy-back's entry is written the
  // request pipeline holds a different line. The read must reach the home
  // only after the CopyBackAck. Copy-backs whose acknowledgements stay held
  // fill one more entry each round, so that the copy-back takes every entry
  // in turn.
  task automatic run_read_after_copyback();
    addr_t fillers[$];
    addr_t line;
    addr_t behind;
    bit covered[int];
    int start;
    int tag;
    int reads_before;
    deadline_ps = now_ps() + scaled_ps(40_000_000);
    power_up();
    // The agent reset of power_up clears the error counters that an earlier
    // test of the run left counting
    ra_tb_reference::expected_home_errors = 0;
    ra_tb_reference::expected_read_errors = 0;
    ra_tb_reference::expected_fabric_errors = 0;
    u_home.delay_min = 4;
    u_home.delay_max = 4;
    for (int round = 0; round < entries; round++) begin
      // Hold one more entry with a copy-back
      if (round > 0) begin
        fillers.push_back(fresh_dirty());
        u_home.hold_ack_line[fillers[$]] = 1;
        void'(u_l2.copy_back(fillers[$], 0, 0));
        `WAIT_FOR(u_home.tag_of_line(fillers[$]) >= 0, 300, "the copy-back that holds one more entry")
      end

      // Copy-back, then a read or a copy-back of another line in the next cycle
      line = fresh_dirty();
      behind = (round % 2 == 0) ? fresh_line() : fresh_dirty();
      u_home.hold_ack_line[line] = 1;
      align();
      start = u_l2.cycle;
      void'(u_l2.copy_back(line, start, start));
      if (round % 2 == 0)
        void'(u_l2.read(behind, 0, start));
      else
        void'(u_l2.copy_back(behind, start, start));
      `WAIT_FOR(u_home.tag_of_line(line) >= 0, 300, "the copy-back at the home")
      tag = u_home.tag_of_line(line);
      covered[tag] = 1;

      // With every entry in use the request behind waits for one to be freed
      if (round == entries - 1)
        u_home.hold_ack_line.delete(fillers.pop_front());
      `WAIT_FOR(u_l2.read_done_cycle.exists(behind) || u_home.ack_out_ps.exists(behind), 300,
                "the request behind the copy-back finished")

      // Read the copied-back line while its CopyBackAck is held
      agent_cycles(round % 3);
      reads_before = u_home.reads_in;
      void'(u_l2.read(line, 0, next_agent_cycle()));
      agent_cycles(40);
      if (counted(u_home.reads_in != reads_before))
        fail($sformatf("read after copy-back: the read of line 0x%0h reached the home before the CopyBackAck of its copy-back in entry %0d",
                       line, tag));

      // Send the acknowledgement; the read follows it
      u_home.hold_ack_line.delete(line);
      `WAIT_FOR(u_l2.read_done_cycle.exists(line), 300, "the read once the CopyBackAck is sent")
      agent_cycles(10);
    end
    u_home.hold_ack_line.delete();
    settle(2000, "the copy-backs that held the entries");
    expect_equal(covered.size(), entries, "tracker entries taken by the copied-back line in turn");
    info($sformatf("read after copy-back: in each of %0d entries the read of the copied-back line waited for the CopyBackAck", covered.size()));
  endtask

  // Run 20: two answers with data kept across a link reset, with
  // COPYBACK_CREDITS 1 and their CopyBackAcks held, so that one is resent
  // and the other waits for the credit. A snoop of a line that the L2 does
  // not hold goes first, then the home's resent snoops of both kept lines.
  // The L2 answers these without data, and each answer must reach the home
  // as SnoopRespData with the kept line, also for the answer that is not yet
  // resent.
  task automatic run_kept_snoop();
    addr_t kept[2];
    addr_t clean;
    int answers_before;
    int resent;
    deadline_ps = now_ps() + scaled_ps(20_000_000);
    power_up();
    // The agent reset of power_up clears the error counters that an earlier
    // test of the run left counting
    ra_tb_reference::expected_home_errors = 0;
    ra_tb_reference::expected_read_errors = 0;
    ra_tb_reference::expected_fabric_errors = 0;
    register_write(REG_COPYBACK_CREDITS, 1);
    link_reset_and_wait("COPYBACK_CREDITS 1");

    // Two SnoopRespData held in link transmit at a link reset
    foreach (kept[k]) begin
      kept[k] = fresh_dirty();
      u_home.hold_ack_line[kept[k]] = 1;
    end
    u_home.ready_percent = 0;
    answers_before = u_l2.answers_given;
    foreach (kept[k])
      u_home.send_snoop(kept[k], 1, 0);
    `WAIT_FOR(u_l2.answers_given >= answers_before + 2, 300, "the L2's two answers with data")
    agent_cycles(30);
    u_home.resend_snoop_wait = 200;
    pulse_resets(0, 1, 0);
    u_home.ready_percent = 100;
    wait_session("the link reset with two SnoopRespData held");
    `WAIT_FOR(u_home.resent_line.exists(kept[0]) || u_home.resent_line.exists(kept[1]), 300,
              "one kept answer resent under the only copy-back credit")

    // A snoop of another line, answered without data
    clean = fresh_line();
    u_home.send_snoop(clean, 1, 0);
    `WAIT_FOR(!u_home.snoop_pending(clean), 300, "the answer to the snoop of a line that the L2 does not hold")
    if (counted(u_home.answer_had_data[clean]))
      fail($sformatf("kept snoop: the snoop of line 0x%0h, which the L2 does not hold, was answered with data", clean));

    // The resent snoops of the kept lines
    `WAIT_FOR(!u_home.snoop_pending(kept[0]) && !u_home.snoop_pending(kept[1]), 600, "the answers to the resent snoops of the kept lines")
    resent = 0;
    foreach (kept[k]) begin
      if (counted(!u_home.answer_had_data[kept[k]]))
        fail($sformatf("kept snoop: the resent snoop of line 0x%0h, whose kept answer %s, was answered without data",
                       kept[k], choose(u_home.resent_line.exists(kept[k]), "was resent and not acknowledged", "was not yet resent")));
      if (u_home.resent_line.exists(kept[k]))
        resent++;
    end
    expect_equal(resent, 1, "kept answers resent before the resent snoops were answered, with one copy-back credit");

    // Acknowledge; the other kept answer is then resent
    u_home.hold_ack_line.delete();
    u_home.resend_snoop_wait = 0;
    `WAIT_FOR(u_home.resent_line.exists(kept[0]) && u_home.resent_line.exists(kept[1]), 600, "both kept answers resent")
    settle(2000, "the kept answers");
    foreach (kept[k])
      ra_tb_reference::check_current(kept[k], "after both kept answers were acknowledged");
    info("kept snoop: the resent snoops of both kept lines were answered with the kept data, one of them before its resend");
  endtask

  // Kept answers after a link reset
  // The home's directory must agree with the L2's state of each line that
  // a test touched: an owner for a unique line, a sharer for a shared one,
  // and no owner for a line that the L2 does not hold.
  addr_t touched[$];
  addr_t kept_lines[$];
  int    errors_at_start = 0;

  task automatic check_ownership(string when);
    foreach (touched[k]) begin
      addr_t addr;
      addr = touched[k];
      if (counted(u_l2.line_owned(addr) && !u_home.names_owner(addr)))
        fail($sformatf("line 0x%0h: the L2 holds it unique %s, but the home does not name this agent as owner", addr, when));
      else if (counted(!u_l2.line_owned(addr) && u_home.names_owner(addr)))
        fail($sformatf("line 0x%0h: the home names this agent as owner %s, but the L2 does not hold it unique", addr, when));
      else if (counted(u_l2.line_shared(addr) && !u_home.names_sharer(addr)))
        fail($sformatf("line 0x%0h: the L2 holds a shared copy %s, but the home does not name this agent as sharer", addr, when));
    end
    touched.delete();
  endtask

  // Read each line back into the L2 and judge the home's data
  task automatic read_back(addr_t lines[$], string what);
    foreach (lines[k]) begin
      u_l2.drop_line(lines[k]);
      if (counted(!u_l2.read(lines[k], 1, 0)))
        fail($sformatf("bench: line 0x%0h cannot be read back into the L2 (%s)", lines[k], what));
    end
    foreach (lines[k])
      `WAIT_FOR(u_l2.read_done_cycle.exists(lines[k]) && u_l2.line_idle(lines[k]), 1500,
                $sformatf("the read of line 0x%0h %s", lines[k], what))
  endtask

  function automatic int resent_count(addr_t addr);
    return u_home.resent_line.exists(addr) ? u_home.resent_line[addr] : 0;
  endfunction

  // Snoops of count dirty lines reach the L2, which owes their answers at a
  // link reset. The agent keeps each answer and sends it in the new session
  // as a resent CopyBack, whose CopyBackAck the home holds. The home's
  // resent snoops of those lines are answered before the task returns.
  task automatic keep_answers(int count, logic [7:0] shared, string what);
    int resends[$];
    kept_lines.delete();
    for (int k = 0; k < count; k++) begin
      kept_lines.push_back(fresh_dirty());
      touched.push_back(kept_lines[k]);
      u_home.hold_ack_line[kept_lines[k]] = 1;
      resends.push_back(resent_count(kept_lines[k]));
    end
    u_l2.answer_hold = 1;
    foreach (kept_lines[k])
      u_home.send_snoop(kept_lines[k], !shared[k], 0);
    foreach (kept_lines[k])
      `WAIT_FOR(u_l2.snoop_cycle.exists(kept_lines[k]), 300, $sformatf("snoop %0d of %0d taken at fab_snp (%s)", k + 1, count, what))
    agent_cycles(4);
    pulse_resets(0, 1, 0);
    u_l2.answer_hold = 0;
    wait_session($sformatf("the link reset with %0d answers owed (%s)", count, what));
    foreach (kept_lines[k])
      `WAIT_FOR(resent_count(kept_lines[k]) > resends[k] && !u_home.snoop_pending(kept_lines[k]), 800,
                $sformatf("kept answer %0d resent and the home's resent snoop of its line answered (%s)", k + 1, what))
    agent_cycles(20);
  endtask

  // The four keep lines are free after a reset. Four new answers are kept,
  // an answer with data to a fifth snoop must then wait, and a further link
  // reset sends all four again. The fifth answer follows as a kept answer
  // once the first CopyBackAck frees a line. The fabric port's skid buffer
  // may take the fifth answer at fab_srsp, so only its way on is judged.
  task automatic keep_lines_free(string after);
    addr_t fifth;
    addr_t lines[$];
    int given;
    int resends[4];
    int errors_before;
    errors_before = error_count;
    keep_answers(4, 8'b0000_0010, $sformatf("four new answers after %s", after));
    lines = kept_lines;
    fifth = fresh_dirty();
    touched.push_back(fifth);
    given = u_l2.answers_given;
    u_home.send_snoop(fifth, 1, 0);
    `WAIT_FOR(u_l2.snoop_cycle.exists(fifth), 200, "the fifth snoop at fab_snp")
    agent_cycles(100);
    info($sformatf("keep lines: the answer with data to the fifth snoop %s at fab_srsp while the four keep lines were in use",
                   choose(u_l2.answers_given != given, "was taken", "waited")));
    if (counted(u_home.answer_in_ps.exists(fifth)))
      fail($sformatf("the answer with data to a fifth snoop reached the home while four kept answers waited for their CopyBackAcks (after %s)", after));
    foreach (lines[k])
      resends[k] = resent_count(lines[k]);
    pulse_resets(0, 1, 0);
    wait_session($sformatf("the link reset with four kept answers unacknowledged (after %s)", after));
    foreach (lines[k])
      `WAIT_FOR(resent_count(lines[k]) > resends[k], 800, $sformatf("kept answer %0d sent again after a further link reset", k + 1))
    agent_cycles(40);
    if (counted(u_home.answer_in_ps.exists(fifth) || resent_count(fifth) > 0))
      fail($sformatf("the fifth answer with data left the agent while the four keep lines were in use (after %s)", after));
    u_home.hold_ack_line.delete();
    `WAIT_FOR(resent_count(fifth) > 0 && !u_home.snoop_pending(fifth), 800, "the fifth answer kept and resent once a keep line was free")
    settle(2000, $sformatf("the kept answers after %s", after));
    lines.push_back(fifth);
    foreach (lines[k])
      ra_tb_reference::check_current(lines[k], $sformatf("after the kept answers of the round after %s", after));
    read_back(lines, $sformatf("after the round that follows %s", after));
    info($sformatf("keep lines: after %s four answers were kept again, a fifth answer with data waited for a free line, and all five reached the home%s",
                   after, choose(error_count == errors_before, "", "; FAILED")));
  endtask

  // Run 21: a second link reset while four kept answers wait for their
  // CopyBackAcks, with the acknowledgements held at the home, or sent 0 to
  // 7 link cycles before the reset, so that the reset meets them in link
  // receive, in the receive queue or after they have taken effect. Requests
  // of the kept lines offered during the reset must wait for the kept
  // answers that are sent again.
  task automatic run_keep_reset();
    addr_t lines[$];
    int acks;
    int resends[4];
    int again;
    int tags[4];
    deadline_ps = now_ps() + scaled_ps(40_000_000);
    power_up();
    errors_at_start = error_count;
    u_home.delay_min = 4;
    u_home.delay_max = 4;

    // A CopyBackAck of a keep tag with no kept answer, and repeats of two
    // that have just freed their kept answers, each count once
    u_home.inject(slot_flit(copy_back_ack_slot(125)), 1, 0);
    ra_tb_reference::expected_home_errors++;
    agent_cycles(60);
    register_expect(REG_HOME_ERRORS, ra_tb_reference::expected_home_errors, "HOME_ERRORS after a CopyBackAck of tag 125 with no kept answer");
    keep_answers(4, 8'b0000_0000, "repeated acknowledgements");
    foreach (kept_lines[k])
      tags[k] = u_home.tag_of_line(kept_lines[k]);
    acks = u_home.acks_out;
    u_home.hold_ack_line.delete();
    `WAIT_FOR(u_home.acks_out >= acks + 4, 100, "the four CopyBackAcks of the kept answers on the link")
    u_home.inject(slot_flit(copy_back_ack_slot(tags[0]), copy_back_ack_slot(tags[3])), 2, 0);
    ra_tb_reference::expected_home_errors += 2;
    agent_cycles(80);
    register_expect(REG_HOME_ERRORS, ra_tb_reference::expected_home_errors, "HOME_ERRORS after two repeated CopyBackAcks of kept answers");
    settle(1000, "the repeated acknowledgements");
    for (int offset = -1; offset < 8; offset++) begin
      keep_answers(4, offset[1:0] == 2'b01 ? 8'b0000_0101 : 8'b0000_0000, $sformatf("reset offset %0d", offset));
      lines = kept_lines;
      foreach (lines[k])
        resends[k] = resent_count(lines[k]);
      if (offset >= 0) begin
        acks = u_home.acks_out;
        u_home.hold_ack_line.delete();
        `WAIT_FOR(u_home.acks_out >= acks + 4, 100, "the four CopyBackAcks of the kept answers on the link")
        link_cycles(offset);
      end

      // The reset, reads of the kept lines offered while it is asserted, and
      // the acknowledgements of the next session held for a while
      assert_resets(0, 1, 0);
      foreach (lines[k])
        u_home.hold_ack_line[lines[k]] = 1;
      #(RESET_PS * 1ps);
      foreach (lines[k]) begin
        u_l2.drop_line(lines[k]);
        void'(u_l2.read(lines[k], 1, next_agent_cycle()));
      end
      link_rst_n = 1;
      wait_session($sformatf("a second link reset %0d link cycles after the CopyBackAcks of the kept answers", offset));
      agent_cycles(150);
      again = 0;
      foreach (lines[k])
        if (resent_count(lines[k]) > resends[k])
          again++;
      if (counted(offset < 0 && again != 4))
        fail($sformatf("%0d of the four kept answers were sent again after a second link reset that no CopyBackAck reached", again));
      u_home.hold_ack_line.delete();
      foreach (lines[k])
        `WAIT_FOR(u_l2.read_done_cycle.exists(lines[k]) && u_l2.line_idle(lines[k]), 800,
                  $sformatf("the read of kept line %0d after the second link reset", k + 1))
      settle(2000, "the reads of the kept lines");
      info($sformatf("keep reset: second link reset %s, %0d kept answers sent again, each read of a kept line followed its kept answer%s",
                     choose(offset < 0, "with the CopyBackAcks held", $sformatf("%0d link cycles after the CopyBackAcks left the home", offset)), again,
                     choose(error_count == errors_at_start, "", "; FAILED")));
    end
    keep_lines_free("a second link reset");
    check_ownership("after the second link resets");
  endtask

  // Run 22: an agent reset while four kept answers and a copy-back wait for
  // their CopyBackAcks, with the acknowledgements held or sent 0 to 6 link
  // cycles before it. The agent keeps nothing across it, sends nothing
  // again, and its keep lines are free afterwards.
  task automatic run_keep_agent_reset();
    addr_t lines[$];
    addr_t copy;
    int acks;
    deadline_ps = now_ps() + scaled_ps(40_000_000);
    power_up();
    errors_at_start = error_count;
    u_home.delay_min = 4;
    u_home.delay_max = 4;
    for (int offset = -1; offset < 7; offset += 2) begin
      keep_answers(4, offset == 1 ? 8'b0000_1001 : 8'b0000_0000, $sformatf("agent reset offset %0d", offset));
      lines = kept_lines;
      copy = fresh_dirty();
      touched.push_back(copy);
      u_home.hold_ack_line[copy] = 1;
      void'(u_l2.copy_back(copy, 0, 0));
      `WAIT_FOR(u_home.tag_of_line(copy) >= 0, 300, "the copy-back at the home")
      if (offset >= 0) begin
        acks = u_home.acks_out;
        u_home.hold_ack_line.delete();
        `WAIT_FOR(u_home.acks_out >= acks + 5, 100, "the CopyBackAcks of the kept answers and the copy-back on the link")
        link_cycles(offset);
      end
      pulse_resets(1, 0, 0);
      u_home.hold_ack_line.delete();
      // The L2 is reset with the agent, so the home may still name it as
      // owner of the lines that it held; their reads below settle them
      touched.delete();
      wait_session($sformatf("an agent reset %0d link cycles after the CopyBackAcks", offset));
      settle(2000, "the agent reset with kept answers");
      lines.push_back(copy);
      read_back(lines, "after the agent reset");
      foreach (lines[k])
        touched.push_back(lines[k]);
      info($sformatf("keep agent reset: agent reset %s, nothing sent again, the home's data read back%s",
                     choose(offset < 0, "with the CopyBackAcks held", $sformatf("%0d link cycles after the CopyBackAcks left the home", offset)),
                     choose(error_count == errors_at_start, "", "; FAILED")));
    end
    keep_lines_free("an agent reset");
    check_ownership("after the agent resets");
  endtask

  // Run 23: COPYBACK_CREDITS 1 and a tracker copy-back pending at a link
  // reset, while the L2 owes answers with data to six old snoops, two of
  // them shared. In the new session the home resends those snoops and
  // snoops six more dirty lines, so answers with data of both sessions meet.
  // Kept answers come first for the only credit, so the copy-back is sent
  // again only after every kept answer has been acknowledged.
  task automatic run_keep_mixed();
    addr_t old_lines[$];
    addr_t new_lines[$];
    addr_t copy;
    int resends;
    longint last_ack;
    deadline_ps = now_ps() + scaled_ps(40_000_000);
    power_up();
    errors_at_start = error_count;
    u_home.delay_min = 4;
    u_home.delay_max = 4;
    register_write(REG_COPYBACK_CREDITS, 1);
    link_reset_and_wait("COPYBACK_CREDITS 1");

    // The copy-back, pending with its acknowledgement held
    copy = fresh_dirty();
    touched.push_back(copy);
    u_home.hold_ack_line[copy] = 1;
    void'(u_l2.copy_back(copy, 0, 0));
    `WAIT_FOR(u_home.tag_of_line(copy) >= 0, 300, "the copy-back at the home")
    resends = resent_count(copy);

    // Six old snoops at the L2 with their answers owed
    u_l2.answer_hold = 1;
    for (int k = 0; k < 6; k++) begin
      old_lines.push_back(fresh_dirty());
      touched.push_back(old_lines[k]);
      u_home.send_snoop(old_lines[k], k % 3 != 2, 0);
    end
    foreach (old_lines[k])
      `WAIT_FOR(u_l2.snoop_cycle.exists(old_lines[k]), 300, $sformatf("old snoop %0d taken at fab_snp", k + 1))
    agent_cycles(4);
    pulse_resets(0, 1, 0);

    // New snoops as soon as the session opens, then the L2's answers
    `WAIT_FOR(u_home.sessions > sessions_at_reset && home_open, 1500,
              "a new session after the link reset with six answers owed and a copy-back pending")
    for (int k = 0; k < 6; k++) begin
      new_lines.push_back(fresh_dirty());
      touched.push_back(new_lines[k]);
      u_home.send_snoop(new_lines[k], 1, 0);
    end
    u_home.hold_ack_line.delete();
    agent_cycles(10);
    u_l2.answer_hold = 0;

    // Every answer of both sessions, then the copy-back sent again
    foreach (old_lines[k])
      `WAIT_FOR(resent_count(old_lines[k]) > 0 && !u_home.snoop_pending(old_lines[k]), 1500,
                $sformatf("old answer %0d kept and resent, and the resent snoop of its line answered", k + 1))
    foreach (new_lines[k])
      `WAIT_FOR(!u_home.snoop_pending(new_lines[k]), 800, $sformatf("the answer with data to new snoop %0d", k + 1))
    `WAIT_FOR(resent_count(copy) > resends, 800, "the copy-back sent again")
    settle(2000, "the answers of both sessions");
    last_ack = 0;
    foreach (old_lines[k])
      if (u_home.ack_out_ps.exists(old_lines[k]) && u_home.ack_out_ps[old_lines[k]] > last_ack)
        last_ack = u_home.ack_out_ps[old_lines[k]];
    if (counted(u_home.copy_back_in_ps[copy] < last_ack))
      fail("with COPYBACK_CREDITS 1 the copy-back was sent again before every kept answer had been acknowledged");
    foreach (new_lines[k]) begin
      if (counted(!u_home.answer_had_data[new_lines[k]]))
        fail($sformatf("the answer to new snoop %0d of dirty line 0x%0h reached the home without data", k + 1, new_lines[k]));
    end
    read_back(old_lines, "after the answers of both sessions");
    info($sformatf("keep mixed: six kept answers and six new answers with data under one copy-back credit; the copy-back went again after the last kept answer's CopyBackAck%s",
                   choose(error_count == errors_at_start, "", "; FAILED")));
    register_write(REG_COPYBACK_CREDITS, 64);
    link_reset_and_wait("COPYBACK_CREDITS 64");
    check_ownership("after the answers of both sessions");
  endtask

  // Run 24: the keep_full sequence with the home spending its slot credits
  // on snoops before the four CopyBackAcks. With reserve the home keeps one
  // slot for acknowledgements and sends a snoop only while it holds two.
  // Without it (keep_starved) every slot goes to snoops, and no
  // acknowledgement can be sent until a snoop leaves the receive queue.
  task automatic run_keep_slots(bit reserve);
    addr_t lines[$];
    int snoops;
    int acks;
    int ahead;
    deadline_ps = now_ps() + scaled_ps(40_000_000);
    power_up();
    errors_at_start = error_count;
    u_home.delay_min = 4;
    u_home.delay_max = 4;
    keep_answers(4, 8'b0000_0101, "keep slots");

    // Snoops of more lines than the queue and the table hold, the first eight
    // of dirty lines, then every other one
    u_home.ack_reserve = reserve;
    snoops = u_home.snoops_out;
    for (int k = 0; k < 80; k++) begin
      lines.push_back(k < 8 || k % 2 == 0 ? fresh_dirty() : fresh_line());
      touched.push_back(lines[k]);
      u_home.send_snoop(lines[k], 1, 0);
    end
    `WAIT_FOR(u_home.credits == (reserve ? 1 : 0) && u_home.snoops_out - snoops >= QUEUE_SLOTS, 600,
              "the home to spend its slot credits on snoops")
    agent_cycles(60);
    ahead = u_home.snoops_out - snoops;
    info($sformatf("keep slots: %0d snoops sent ahead of the CopyBackAcks, %0d slot credits left at the home", ahead, u_home.credits));
    if (counted(u_home.credits != (reserve ? 1 : 0)))
      fail($sformatf("keep slots: the home holds %0d slot credits after its snoops stopped", u_home.credits));
    if (counted(ahead >= lines.size()))
      fail("keep slots: the home sent every snoop, so its credits did not limit them");

    // The acknowledgements, behind every snoop that the credits allowed
    acks = u_home.acks_out;
    u_home.hold_ack_line.delete();
    `WAIT_FOR(u_home.snoops_active() == 0, 3000, "every snoop answered once the CopyBackAcks of the kept answers were released")
    settle(2000, "the snoops behind the kept answers");
    u_home.ack_reserve = 0;
    info($sformatf("keep slots: %0d acknowledgements and %0d snoops behind the kept answers, every answer reached the home%s",
                   u_home.acks_out - acks, lines.size(), choose(error_count == errors_at_start, "", "; FAILED")));
    check_ownership("after the snoops behind the kept answers");
  endtask

  // Run 25: the CopyBackAcks of four kept answers in one flit, with the
  // keep tags moved on by one slot each round, so that every keep tag stands
  // in every slot once. The same flit follows in each of the next three link
  // cycles. Link receive must apply each acknowledgement in the first flit
  // alone and count each of the twelve repeats in HOME_ERRORS. A kept
  // answer that was not released is sent again at the next round's link
  // reset, which fails the run.
  task automatic run_keep_ack_slots();
    addr_t released[$];
    int released_resends[$];
    int tags[$];
    slot_t acks[4];
    flit_t flit;
    deadline_ps = now_ps() + scaled_ps(40_000_000);
    power_up();
    errors_at_start = error_count;
    u_home.delay_min = 4;
    u_home.delay_max = 4;
    for (int round = 0; round < 4; round++) begin
      keep_answers(4, round == 1 ? 8'b0000_0110 : 8'b0000_0000, $sformatf("acknowledgement round %0d", round));
      foreach (released[k]) begin
        if (counted(resent_count(released[k]) != released_resends[k]))
          fail($sformatf("keep ack slots: the kept answer of line 0x%0h was sent again after its CopyBackAck (round %0d)", released[k], round));
      end

      // Check that the four resends took the four keep tags
      tags.delete();
      foreach (kept_lines[k])
        tags.push_back(u_home.tag_of_line(kept_lines[k]));
      tags.sort();
      if (counted(tags.size() != 4 || tags[0] != 124 || tags[1] != 125 || tags[2] != 126 || tags[3] != 127)) begin
        fail($sformatf("keep ack slots: the four kept answers were resent under tags %p, not 124 to 127", tags));
        break;
      end

      // Send the four acknowledgements together, then three repeats
      for (int slot = 0; slot < 4; slot++)
        acks[slot] = u_home.ack_now(tags[(slot + round) % 4]);
      flit = slot_flit(acks[0], acks[1], acks[2], acks[3]);
      for (int copy = 0; copy < 4; copy++)
        u_home.inject(flit, 4, 0);
      ra_tb_reference::expected_home_errors += 12;
      u_home.hold_ack_line.delete();
      agent_cycles(80);
      register_expect(REG_HOME_ERRORS, ra_tb_reference::expected_home_errors,
                      $sformatf("HOME_ERRORS after four kept answers' CopyBackAcks and three repeats, tag 124 in slot %0d", (4 - round) % 4));
      settle(2000, $sformatf("acknowledgement round %0d", round));
      foreach (kept_lines[k]) begin
        released.push_back(kept_lines[k]);
        released_resends.push_back(resent_count(kept_lines[k]));
      end
      info($sformatf("keep ack slots: CopyBackAcks of tags 124 to 127 in slots %0d, %0d, %0d and %0d, and twelve repeats counted%s",
                     (4 - round) % 4, (5 - round) % 4, (6 - round) % 4, (7 - round) % 4,
                     choose(error_count == errors_at_start, "", "; FAILED")));
    end

    // Read the kept lines back, which waits for the release of the last round's keep lines
    read_back(kept_lines, "after the last acknowledgement round");
    check_ownership("after the acknowledgement rounds");
  endtask

  // Run 26: the home sends the CopyBackAck of a kept answer while the
  // receive queue is full, which breaks the slot rule once, and link
  // receive drops it. A second CopyBackAck for the same resend then
  // acknowledges nothing and counts once in HOME_ERRORS, so the kept answer
  // keeps its line, tag and copy-back credit until the next link reset.
  // COPYBACK_CREDITS 2 shows the credit: with it held, the one left is the
  // last, which copy-backs leave to kept answers.
  task automatic run_keep_ack_dropped();
    addr_t line;
    addr_t copy;
    addr_t snooped[$];
    int tag;
    int resends;
    int waited;
    int slots_empty;
    int acks;
    longint ack_ps;
    deadline_ps = now_ps() + scaled_ps(40_000_000);
    power_up();
    errors_at_start = error_count;
    u_home.delay_min = 4;
    u_home.delay_max = 4;
    register_write(REG_COPYBACK_CREDITS, 2);
    keep_answers(1, 8'b0000_0000, "dropped acknowledgement");
    line = kept_lines[0];
    tag = u_home.tag_of_line(line);
    resends = resent_count(line);
    if (counted(tag < 124 || tag > 127))
      fail($sformatf("keep ack dropped: the kept answer was resent under tag %0d, not 124 to 127", tag));

    // Fill the receive queue with snoops that wait at fab_snp
    u_l2.snp_hold_until = u_l2.cycle + 1_000_000;
    for (int k = 0; k < 96; k++) begin
      snooped.push_back(fresh_line());
      u_home.send_snoop(snooped[k], 1, 0);
    end
    slots_empty = 0;
    waited = 0;
    while (slots_empty < 100 && waited < 3000) begin
      @(posedge agent_clk);
      waited++;
      slots_empty = u_home.slots_held() == 0 ? slots_empty + 1 : 0;
    end
    if (counted(slots_empty < 100 || u_home.slot_jobs.size() + u_home.snoop_requests.size() == 0))
      fail($sformatf("keep ack dropped: the receive queue did not fill (home slots %0d, %0d snoops sent, %0d still to send)",
                     u_home.slots_held(), u_home.snoops_out, u_home.slot_jobs.size() + u_home.snoop_requests.size()));

    // The first CopyBackAck, without a slot
    u_home.inject(slot_flit(copy_back_ack_slot(tag)), 0, 0);
    ra_tb_reference::expected_link_errors++;
    agent_cycles(60);
    register_expect(REG_LINK_ERRORS, ra_tb_reference::expected_link_errors,
                    "LINK_ERRORS after a CopyBackAck of a kept answer sent with the receive queue full");
    register_expect(REG_HOME_ERRORS, ra_tb_reference::expected_home_errors,
                    "HOME_ERRORS after a CopyBackAck of a kept answer dropped by link receive");

    // Drain the queue, then the second CopyBackAck within the slot rule
    u_l2.snp_hold_until = 0;
    `WAIT_FOR(u_home.snoops_active() == 0 && u_home.slots_held() == QUEUE_SLOTS, 3000,
              "every snoop of the full queue answered and its slot returned")
    acks = u_home.acks_out;
    u_home.hold_ack_line.delete(line);
    `WAIT_FOR(u_home.acks_out > acks, 200, "the second CopyBackAck of the kept answer")
    ra_tb_reference::expected_home_errors++;
    agent_cycles(80);
    register_expect(REG_HOME_ERRORS, ra_tb_reference::expected_home_errors,
                    "HOME_ERRORS after a second CopyBackAck for a resend whose first was dropped");
    register_expect(REG_LINK_ERRORS, ra_tb_reference::expected_link_errors,
                    "LINK_ERRORS after a second CopyBackAck within the slot rule");

    // The keep line still holds the answer: a snoop of its line, which the
    // L2 no longer holds, is answered with the kept data
    touched.push_back(line);
    u_home.send_snoop(line, 1, 0);
    `WAIT_FOR(!u_home.snoop_pending(line), 400, "the answer to a snoop of the kept line")
    if (counted(!u_home.answer_had_data[line]))
      fail("keep ack dropped: a snoop of the kept line was answered without data after the second CopyBackAck, so the keep line was freed");

    // The credit is still held: a copy-back may not take the one left
    copy = fresh_dirty();
    touched.push_back(copy);
    void'(u_l2.copy_back(copy, 0, 0));
    u_l2.drop_line(line);
    if (counted(!u_l2.read(line, 1, 0)))
      fail($sformatf("bench: kept line 0x%0h cannot be read into the L2", line));
    agent_cycles(300);
    if (counted(u_home.copy_back_in_ps.exists(copy)))
      fail("keep ack dropped: a copy-back took a copy-back credit under COPYBACK_CREDITS 2 after the second CopyBackAck, so the kept answer's credit was freed");
    if (counted(u_home.beat1_ps.exists(line)))
      fail("keep ack dropped: a read of the kept line reached the home after the second CopyBackAck");

    // The next link reset sends the kept answer again under its tag
    u_home.hold_ack_line[line] = 1;
    pulse_resets(0, 1, 0);
    wait_session("the link reset with the kept answer of a dropped CopyBackAck");
    waited = 0;
    while (resent_count(line) == resends && waited < 800) begin
      @(posedge agent_clk);
      waited++;
    end
    if (counted(resent_count(line) == resends))
      fail("keep ack dropped: the kept answer was not sent again after the next link reset");
    else if (counted(u_home.tag_of_line(line) != tag))
      fail($sformatf("keep ack dropped: the kept answer was sent again under tag %0d, it held tag %0d", u_home.tag_of_line(line), tag));
    agent_cycles(150);
    if (counted(u_home.copy_back_in_ps.exists(copy)))
      fail("keep ack dropped: the copy-back left before the CopyBackAck of the kept answer's new resend, with COPYBACK_CREDITS 2");

    // Its acknowledgement frees it, and the copy-back and the read follow
    ack_ps = now_ps();
    u_home.hold_ack_line.delete();
    `WAIT_FOR(u_home.copy_back_in_ps.exists(copy) && u_l2.read_done_cycle.exists(line) && u_l2.line_idle(line), 1500,
              "the copy-back and the read of the kept line after the kept answer's CopyBackAck")
    if (counted(u_home.copy_back_in_ps[copy] < ack_ps))
      fail("keep ack dropped: the copy-back reached the home before the CopyBackAck of the kept answer's new resend");
    if (counted(u_home.beat1_ps[line] < ack_ps))
      fail("keep ack dropped: the read of the kept line was served before the CopyBackAck of the kept answer's new resend");
    settle(2000, "the kept answer of a dropped CopyBackAck");
    info($sformatf("keep ack dropped: tag %0d dropped with the queue full (LINK_ERRORS 1), its second CopyBackAck counted in HOME_ERRORS, the kept answer held its line and credit and was sent again after the next link reset%s",
                   tag, choose(error_count == errors_at_start, "", "; FAILED")));
    register_write(REG_COPYBACK_CREDITS, 64);
    link_reset_and_wait("COPYBACK_CREDITS 64");
    check_ownership("after the kept answer of a dropped CopyBackAck");
  endtask

  // One scan_clk pulse from the free-running generator, then scan_clk stays low
  task automatic scan_pulse();
    scan_run = 1;
    @(posedge scan_clk);
    scan_run = 0;
    @(negedge scan_clk);
  endtask

  task automatic stop_scan_clk();
    scan_run = 0;
    if (scan_clk)
      @(negedge scan_clk);
  endtask

  // Reset every domain and enter test mode and shift under the reset.
  // test_mode falls with the reset, so that the PLL clocks clear every
  // output on their first edges, and rises again 5 ns later with scan_clk
  // stopped. Two scan_clk pulses follow inside the reset, and scan_clk is
  // stopped low again before the release.
  task automatic test_mode_reset();
    longint start;
    assert_resets(1, 1, 1);
    start = now_ps();
    test_mode = 0;
    scan_en = 0;
    stop_scan_clk();
    #(5ns);
    test_mode = 1;
    scan_en = 1;
    scan_pulse();
    scan_pulse();
    if (now_ps() - start < RESET_PS)
      #((RESET_PS - (now_ps() - start)) * 1ps);
    agent_rst_n = 1;
    link_rst_n  = 1;
    cfg_rst_n   = 1;
  endtask

  // Run 27: the clocks under test, judged at the pins. The register port
  // takes scan_clk alone, and each OCC passes scan_clk in shift and exactly
  // two PLL pulses in capture. A first pass in shift, with scan_clk stopped
  // after the release, requests an ID read while cfg_clk runs: the port must
  // not move until scan_clk pulses, and must then acknowledge within 16 of
  // its edges. The same pass counts the link domain's edges to SessionStart
  // on lnk_tx, which the home does not take. A second pass shifts the link
  // domain to three edges before that, captures, and gives the capture's
  // scan_clk pulse with scan_en low. SessionStart must then come on the
  // next shift pulse and not before.
  task automatic run_test_clocks();
    int pulses;
    int ack_pulse;
    int start_pulse;
    bit stitched;
    logic probe_out;
    deadline_ps = now_ps() + scaled_ps(40_000_000);
    power_up();
    errors_at_start = error_count;
    u_home.ready_percent = 0;
    settle(500, "quiet before test mode");

    // Find out whether the scan chains are stitched. On a netlist after
    // stitching, shift moves every flop, so the functional state that the
    // passes below count on does not hold there. The scan shift and OCC
    // capture simulations of the routed netlist judge the clocks at the
    // gates instead. Zeros and then ones go in at scan_in[0], and change
    // scan_out[0] only through a stitched chain, which may invert them.
    assert_resets(1, 1, 1);
    test_mode = 0;
    scan_en = 0;
    stop_scan_clk();
    #(20ns);
    u_monitor.shifting = 1;
    test_mode = 1;
    scan_en = 1;
    scan_in = '0;
    repeat (CHAIN_PROBE_PULSES)
      scan_pulse();
    stitched = (scan_out[0] !== 1'bx);
    probe_out = scan_out[0];
    scan_in = '1;
    repeat (CHAIN_PROBE_PULSES)
      scan_pulse();
    stitched = stitched && (scan_out[0] !== 1'bx) && (scan_out[0] !== probe_out);
    scan_in = '0;
    test_mode = 0;
    scan_en = 0;
    #(20ns);
    u_monitor.shifting = 0;
    if (stitched) begin
      info("test clocks: the scan chains are stitched, so shift moves every flop; the passes that need the functional state to hold in shift are left out on this netlist");
      scan_run = 1;
      u_home.ready_percent = 100;
      #(RESET_PS * 1ps);
      agent_rst_n = 1;
      link_rst_n  = 1;
      cfg_rst_n   = 1;
      wait_session("the return from test mode");
      return;
    end

    // First pass: an ID read while only cfg_clk runs, and the edge of SessionStart
    test_mode_reset();
    #(5ns);
    u_reg.reg_write = 0;
    u_reg.reg_addr  = REG_ID;
    u_reg.reg_req   = 1;
    #(200ns);
    if (counted(reg_ack))
      fail("test clocks: the register port acknowledged a read in test mode while scan_clk was stopped, so cfg_clk reached it");
    pulses = 0;
    ack_pulse = 0;
    start_pulse = 0;
    while ((ack_pulse == 0 || start_pulse == 0) && pulses < 16) begin
      scan_pulse();
      pulses++;
      if (reg_ack && ack_pulse == 0)
        ack_pulse = pulses;
      if (lnk_tx_valid && start_pulse == 0)
        start_pulse = pulses;
    end
    if (counted(ack_pulse == 0))
      fail("test clocks: no reg_ack within 16 scan_clk pulses in test mode");
    else if (counted(reg_rdata != 32'h5652_0001))
      fail($sformatf("test clocks: ID read 0x%08h in test mode", reg_rdata));
    if (counted(start_pulse < 2 || start_pulse > 12 || lnk_tx_flit[3:0] != MSG_SESSION_START))
      fail($sformatf("test clocks: SessionStart on lnk_tx after %0d shift pulses, expected 2 to 12", start_pulse));
    else if (counted(start_pulse < 3))
      fail("bench: SessionStart on the second edge leaves no room for a capture before it");
    u_reg.reg_req = 0;
    for (int k = 0; k < 16 && reg_ack; k++)
      scan_pulse();

    // Second pass: a capture that leaves the link domain one edge short of SessionStart
    if (start_pulse >= 3) begin
      test_mode_reset();
      #(20ns);
      repeat (start_pulse - 3)
        scan_pulse();
      #(20ns);
      scan_en = 0;
      #(scaled_ps(60_000) * 1ps);
      if (counted(lnk_tx_valid))
        fail("test clocks: SessionStart came in capture, so the link domain took more than two capture pulses or shifted without scan_clk");
      scan_pulse();
      #(30ns);
      if (counted(lnk_tx_valid))
        fail("test clocks: the link domain took the register port's scan_clk pulse in capture");
      scan_en = 1;
      #(20ns);
      scan_pulse();
      if (counted(!lnk_tx_valid || lnk_tx_flit[3:0] != MSG_SESSION_START))
        fail("test clocks: no SessionStart on the shift pulse after a capture, so the link domain missed a capture pulse");
    end
    info($sformatf("test clocks: the ID read waited for scan_clk and was acknowledged after %0d pulses, SessionStart after %0d, and a capture moved the link domain by two edges%s",
                   ack_pulse, start_pulse, choose(error_count == errors_at_start, "", "; FAILED")));

    // Back to functional mode under reset
    assert_resets(1, 1, 1);
    test_mode = 0;
    scan_en = 0;
    scan_run = 1;
    u_home.ready_percent = 100;
    #(RESET_PS * 1ps);
    agent_rst_n = 1;
    link_rst_n  = 1;
    cfg_rst_n   = 1;
    wait_session("the return from test mode");
  endtask

  // Run selection
  initial begin
    int seed;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    trace = $test$plusargs("trace");
    #(1ps);
    u_home.period_ps = link_period_ps;
    ra_tb_reference::link_period_ps = link_period_ps;
    deadline_ps = scaled_ps(200_000_000);
    info($sformatf("test %s, agent_clk %0d ps, link_clk %0d ps, cfg_clk and scan_clk %0d ps",
                   test_name, agent_period_ps, link_period_ps, cfg_period_ps));
    // Stop on a pair of periods that the bench cannot judge
    begin
      string fault;
      fault = period_fault();
      if (fault != "") begin
        fail({"bench: ", fault});
        verdict();
        wait (0);
      end
    end
    // A run may chain tests, as in +test=home_errors,park_full
    begin
      string part;
      part = "";
      for (int index = 0; index <= test_name.len(); index++) begin
        if (index < test_name.len() && test_name[index] != ",") begin
          part = {part, test_name.substr(index, index)};
          continue;
        end
        info($sformatf("test part %s", part));
        case (part)
          "workload":    run_workload();
          "latency":     run_latency();
          "snoop_sweep": run_snoop_sweep();
          "snoop_read":  run_snoop_read();
          "rx_queue":    run_rx_queue();
          "reset":       run_reset();
          "reset_sweep": run_reset_sweep();
          "registers":   run_registers();
          "home_errors": run_home_errors();
          "credits":     run_credits();
          "random":      run_random();
          "park_full":   run_park_full();
          "keep_full":   run_keep_full();
          "old_snoops":  run_old_snoops();
          "counter_clear":     run_counter_clear();
          "transmit_full":     run_transmit_full();
          "kept_in_transmit":  run_kept_in_transmit();
          "read_after_copyback": run_read_after_copyback();
          "kept_snoop":        run_kept_snoop();
          "keep_reset":        run_keep_reset();
          "keep_agent_reset":  run_keep_agent_reset();
          "keep_mixed":        run_keep_mixed();
          "keep_slots":        run_keep_slots(1);
          "keep_starved":      run_keep_slots(0);
          "keep_ack_slots":    run_keep_ack_slots();
          "keep_ack_dropped":  run_keep_ack_dropped();
          "test_clocks":       run_test_clocks();
          default:       abort($sformatf("unknown test %s", part));
        endcase
        part = "";
      end
    end
    finish_run();
  end

endmodule
