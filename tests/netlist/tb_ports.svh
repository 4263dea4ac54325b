// Block pins of the netlist testbenches

  // Clocks, resets and test
  logic         agent_clk = 1'b0;
  logic         link_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         agent_rst_n = 1'b0;
  logic         link_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [31:0]  scan_in = '0;
  wire  [31:0]  scan_out;

  // Fabric port, idle
  logic         fab_req_valid = 1'b0;
  wire          fab_req_ready;
  logic [63:0]  fab_req_data = '0;
  logic         fab_wdat_valid = 1'b0;
  wire          fab_wdat_ready;
  logic [255:0] fab_wdat_data = '0;
  logic         fab_wdat_last = 1'b0;
  wire          fab_rdat_valid;
  logic         fab_rdat_ready = 1'b1;
  wire  [255:0] fab_rdat_data;
  wire  [9:0]   fab_rdat_tid;
  wire  [1:0]   fab_rdat_resp;
  wire          fab_rdat_last;
  wire          fab_snp_valid;
  logic         fab_snp_ready = 1'b1;
  wire  [63:0]  fab_snp_data;
  logic         fab_srsp_valid = 1'b0;
  wire          fab_srsp_ready;
  logic [255:0] fab_srsp_data = '0;
  logic [15:0]  fab_srsp_hdr = '0;
  logic         fab_srsp_last = 1'b0;

  // Link, idle
  wire          lnk_tx_valid;
  logic         lnk_tx_ready = 1'b1;
  wire  [319:0] lnk_tx_flit;
  logic         lnk_rx_valid = 1'b0;
  logic [319:0] lnk_rx_flit = '0;

  // Register port, idle
  logic         reg_req = 1'b0;
  wire          reg_ack;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire  [31:0]  reg_rdata;

  vervain_ra dut (.*);
