// Testbench pin monitor

module ra_tb_monitor
  import ra_tb_pkg::*;
(
  input logic         agent_clk,
  input logic         link_clk,
  input logic         cfg_clk,
  input logic         agent_rst_n,
  input logic         link_rst_n,
  input logic         cfg_rst_n,
  input logic         home_open,
  input logic         agent_settled,
  input logic         link_settled,

  input logic         fab_req_valid,
  input logic         fab_req_ready,
  input logic [63:0]  fab_req_data,
  input logic         fab_wdat_ready,
  input logic         fab_rdat_valid,
  input logic         fab_rdat_ready,
  input logic         fab_rdat_last,
  input logic         fab_snp_valid,
  input logic         fab_snp_ready,
  input logic [63:0]  fab_snp_data,
  input logic         fab_srsp_ready,

  input logic         lnk_tx_valid,
  input logic         lnk_tx_ready,
  input logic [319:0] lnk_tx_flit,
  input logic         lnk_rx_valid,
  input logic [319:0] lnk_rx_flit,

  input logic         reg_ack
);

  localparam int RELEASE_CYCLES = 4;

  // Reset and session state seen at the pins
  // Registered outputs with a synchronous reset clear on the first edge
  // after the reset is asserted, so the checks start at the second edge.
  // After a link reset alone the agent domain keeps running and closes
  // fab_req through its synchronized session state; the specification gives
  // that no latency, and three agent edges are allowed for it.
  localparam int CLOSE_EDGES = 3;
  int  agent_since_release = 0;
  int  agent_reset_edges = 0;

  // Set by the bench while a stitched netlist shifts, when no output holds
  // its reset value; the reset checks count edges again once it clears
  bit  shifting = 0;
  int  link_reset_edges = 0;
  int  cfg_reset_edges = 0;
  int  closed_edges = 0;
  bit  session_closed = 1;
  bit  started = 0;
  bit  tx_waiting = 0;
  logic [319:0] tx_held = '0;
  bit  snp_waiting = 0;
  int  tx_quiet = 0;
  int  rx_quiet = 0;

  // Latency probes, in ps
  longint prev_agent_edge_ps = 0;
  longint prev_link_edge_ps = 0;
  longint request_ps[addr_t];
  longint header_ps[addr_t];
  longint snoop_in_ps[addr_t];
  longint snoop_out_ps[addr_t];

  // Throughput window
  bit     window_on = 0;
  longint tx_times[$];
  longint rx_times[$];

  function automatic void clear_probes();
    request_ps.delete();
    header_ps.delete();
    snoop_in_ps.delete();
    snoop_out_ps.delete();
  endfunction

  always @(negedge agent_rst_n or negedge link_rst_n)
    session_closed = 1;

  always @(posedge home_open)
    session_closed = 0;

  // Agent domain
  always @(posedge agent_clk) begin
    agent_reset_edges = agent_rst_n || shifting ? 0 : agent_reset_edges + 1;
    closed_edges = session_closed ? closed_edges + 1 : 0;
    if (!agent_rst_n || agent_since_release < RELEASE_CYCLES) begin
      if (counted((agent_rst_n || agent_reset_edges >= 2) &&
                  (fab_req_ready || fab_wdat_ready || fab_srsp_ready || fab_rdat_valid || fab_snp_valid)))
        fail($sformatf("fabric ready or valid high %s, edge %0d (req_ready %b wdat_ready %b srsp_ready %b rdat_valid %b snp_valid %b)",
                       choose(agent_rst_n, "within 4 agent cycles of the agent reset's release", "during the agent reset"), agent_rst_n ? agent_since_release + 1 : agent_reset_edges,
                       fab_req_ready, fab_wdat_ready, fab_srsp_ready, fab_rdat_valid, fab_snp_valid));
      agent_since_release = agent_rst_n ? agent_since_release + 1 : 0;
    end
    if (counted(session_closed && closed_edges > CLOSE_EDGES && fab_req_ready && agent_rst_n && agent_since_release >= RELEASE_CYCLES))
      fail("fab_req_ready is high before the home has sent SessionAck");
    if (agent_rst_n && link_rst_n)
      started = 1;
    if (counted(started && agent_rst_n &&
                $isunknown({fab_req_ready, fab_wdat_ready, fab_srsp_ready, fab_rdat_valid, fab_snp_valid})))
      fail("a fabric ready or valid is unknown");

    // Record probes once the agent reset has acted
    if (agent_settled && fab_req_valid && fab_req_ready && fab_req_data[47:46] == OP_COPY_BACK && !request_ps.exists(fab_req_data[45:0]))
      request_ps[fab_req_data[45:0]] = now_ps();
    if (agent_settled && fab_snp_valid && !snp_waiting && !snoop_out_ps.exists(fab_snp_data[45:0]))
      snoop_out_ps[fab_snp_data[45:0]] = prev_agent_edge_ps;
    snp_waiting = agent_settled && fab_snp_valid && !fab_snp_ready;
    if (agent_settled && window_on && fab_rdat_valid && fab_rdat_ready && fab_rdat_last)
      rx_times.push_back(now_ps());
    prev_agent_edge_ps = now_ps();
  end

  // Link domain
  always @(posedge link_clk) begin
    link_reset_edges = (link_rst_n && agent_rst_n) || shifting ? 0 : link_reset_edges + 1;
    if (counted(link_reset_edges >= 2 && lnk_tx_valid))
      fail("lnk_tx_valid is high while the link domain is in reset");
    if (counted(tx_waiting && link_rst_n && agent_rst_n && (!lnk_tx_valid || lnk_tx_flit != tx_held)))
      fail("lnk_tx_flit changed before lnk_tx_ready took it");
    if (counted(started && link_rst_n && agent_rst_n && $isunknown(lnk_tx_valid)))
      fail("lnk_tx_valid is unknown");

    // Record probes once the link reset has acted
    if (link_settled && lnk_tx_valid && !tx_waiting && lnk_tx_flit[3:0] == MSG_COPY_BACK && !lnk_tx_flit[4] &&
        !header_ps.exists(lnk_tx_flit[61:16]))
      header_ps[lnk_tx_flit[61:16]] = prev_link_edge_ps;
    if (lnk_rx_valid && !is_data_type(lnk_rx_flit[3:0]))
      for (int index = 0; index < 4; index++)
        if (lnk_rx_flit[80 * index +: 4] == MSG_SNOOP && !snoop_in_ps.exists(lnk_rx_flit[80 * index + 14 +: 46]))
          snoop_in_ps[lnk_rx_flit[80 * index + 14 +: 46]] = now_ps();
    if (link_settled && window_on && lnk_tx_valid && lnk_tx_ready && lnk_tx_flit[3:0] == MSG_COPY_BACK && lnk_tx_flit[4])
      tx_times.push_back(now_ps());

    tx_waiting = link_settled && lnk_tx_valid && !lnk_tx_ready && link_rst_n && agent_rst_n;
    tx_held    = lnk_tx_flit;
    tx_quiet   = lnk_tx_valid ? 0 : tx_quiet + 1;
    rx_quiet   = lnk_rx_valid ? 0 : rx_quiet + 1;
    prev_link_edge_ps = now_ps();
  end

  // Register port
  always @(posedge cfg_clk) begin
    cfg_reset_edges = cfg_rst_n || shifting ? 0 : cfg_reset_edges + 1;
    if (counted(cfg_reset_edges >= 2 && reg_ack))
      fail("reg_ack is high during the cfg reset");
  end

endmodule
