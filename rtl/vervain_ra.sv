// Vervain-RA request agent

module vervain_ra #(
  parameter int TRACKER_ENTRIES = 128
) (
  // Clocks and resets
  input  logic         agent_clk,
  input  logic         link_clk,
  input  logic         scan_clk,
  input  logic         cfg_clk,
  input  logic         agent_rst_n,
  input  logic         link_rst_n,
  input  logic         cfg_rst_n,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,

  // Fabric requests
  input  logic         fab_req_valid,
  output logic         fab_req_ready,
  input  logic [63:0]  fab_req_data,

  // Fabric write data
  input  logic         fab_wdat_valid,
  output logic         fab_wdat_ready,
  input  logic [255:0] fab_wdat_data,
  input  logic         fab_wdat_last,

  // Fabric read data
  output logic         fab_rdat_valid,
  input  logic         fab_rdat_ready,
  output logic [255:0] fab_rdat_data,
  output logic [9:0]   fab_rdat_tid,
  output logic [1:0]   fab_rdat_resp,
  output logic         fab_rdat_last,

  // Fabric snoops
  output logic         fab_snp_valid,
  input  logic         fab_snp_ready,
  output logic [63:0]  fab_snp_data,

  // Fabric snoop responses
  input  logic         fab_srsp_valid,
  output logic         fab_srsp_ready,
  input  logic [255:0] fab_srsp_data,
  input  logic [15:0]  fab_srsp_hdr,
  input  logic         fab_srsp_last,

  // Link transmit
  output logic         lnk_tx_valid,
  input  logic         lnk_tx_ready,
  output logic [319:0] lnk_tx_flit,

  // Link receive
  input  logic         lnk_rx_valid,
  input  logic [319:0] lnk_rx_flit,

  // Register port
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata
);

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
