// Vervain-RA shared definitions

package ra_pkg;

  // Sizes
  localparam int ADDR_W       = 46;
  localparam int TID_W        = 10;
  localparam int ATTR_W       = 6;
  localparam int TAG_W        = 8;
  localparam int LINE_W       = 7;
  localparam int BEAT_W       = 256;
  localparam int FLIT_W       = 320;
  localparam int SLOT_W       = 80;
  localparam int HDR_W        = 64;
  localparam int QMSG_W       = 64;
  localparam int SNP_ID_W     = 8;
  localparam int RXQ_DEPTH    = 64;
  localparam int BUFFER_LINES = 128;

  // Fabric request opcodes (fab_req_data[47:46])
  localparam logic [1:0] OP_READ_SHARED = 2'd0;
  localparam logic [1:0] OP_READ_UNIQUE = 2'd1;
  localparam logic [1:0] OP_COPY_BACK   = 2'd2;
  localparam logic [1:0] OP_RESERVED    = 2'd3;

  // Fabric request fields
  localparam int REQ_ADDR_LSB = 0;
  localparam int REQ_OP_LSB   = 46;
  localparam int REQ_TID_LSB  = 48;
  localparam int REQ_ATTR_LSB = 58;

  // Fabric read-data responses (fab_rdat_resp)
  localparam logic [1:0] RESP_SHARED = 2'd0;
  localparam logic [1:0] RESP_UNIQUE = 2'd1;
  localparam logic [1:0] RESP_ERROR  = 2'd2;

  // Fabric snoop fields (fab_snp_data)
  localparam int SNP_ADDR_LSB = 0;
  localparam int SNP_INV_BIT  = 46;
  localparam int SNP_ID_LSB   = 48;

  // Fabric snoop-response header fields (fab_srsp_hdr)
  localparam int SRSP_ID_LSB    = 0;
  localparam int SRSP_DATA_BIT  = 8;
  localparam int SRSP_SHARE_BIT = 9;

  // Message types, at bits [3:0] of a slot and of a data-flit header
  localparam logic [3:0] MSG_NONE            = 4'h0;
  localparam logic [3:0] MSG_READ_SHARED     = 4'h1;
  localparam logic [3:0] MSG_READ_UNIQUE     = 4'h2;
  localparam logic [3:0] MSG_SNOOP_RESP      = 4'h3;
  localparam logic [3:0] MSG_CREDIT_RETURN   = 4'h4;
  localparam logic [3:0] MSG_SESSION_START   = 4'h5;
  localparam logic [3:0] MSG_COPY_BACK_ACK   = 4'h6;
  localparam logic [3:0] MSG_SNOOP           = 4'h7;
  localparam logic [3:0] MSG_SESSION_ACK     = 4'h8;
  localparam logic [3:0] MSG_COPY_BACK       = 4'hA;
  localparam logic [3:0] MSG_SNOOP_RESP_DATA = 4'hB;
  localparam logic [3:0] MSG_READ_DATA       = 4'hC;

  // Slot fields
  localparam int SLOT_TYPE_LSB  = 0;
  localparam int SLOT_TAG_LSB   = 4;
  localparam int SLOT_KIND_LSB  = 12;
  localparam int SLOT_ADDR_LSB  = 14;
  localparam int SLOT_LINE_LSB  = 60;
  localparam int SLOT_ATTR_LSB  = 68;
  localparam int SLOT_COUNT_LSB = 4;
  localparam int SLOT_COUNT_W   = 7;

  // Data-flit header fields
  localparam int HDR_TYPE_LSB   = 0;
  localparam int HDR_BEAT_BIT   = 4;
  localparam int HDR_RESEND_BIT = 5;
  localparam int HDR_TAG_LSB    = 6;
  localparam int HDR_STATE_LSB  = 14;
  localparam int HDR_ADDR_LSB   = 16;

  // Granted and resulting states (slot kind, header state)
  localparam logic [1:0] STATE_SHARED  = 2'd0;
  localparam logic [1:0] STATE_UNIQUE  = 2'd1;
  localparam logic [1:0] STATE_ERROR   = 2'd2;
  localparam logic [1:0] STATE_INVALID = 2'd0;
  localparam logic [1:0] STATE_KEEP_SHARED = 2'd1;
  localparam logic [1:0] SNOOP_SHARED  = 2'd0;
  localparam logic [1:0] SNOOP_INVALIDATE = 2'd1;

  // Receive-queue word: {spare, address, kind, tag, type}
  localparam int QMSG_TYPE_LSB = 0;
  localparam int QMSG_TAG_LSB  = 4;
  localparam int QMSG_KIND_LSB = 12;
  localparam int QMSG_ADDR_LSB = 14;

  // A CopyBackAck has no kind, and link receive marks in that field's low
  // bit an acknowledgement that it has already passed to the agent
  localparam int QMSG_APPLIED_BIT = QMSG_KIND_LSB;

  function automatic logic is_data_type(input logic [3:0] kind);
    return (kind == MSG_COPY_BACK) || (kind == MSG_SNOOP_RESP_DATA) || (kind == MSG_READ_DATA);
  endfunction

endpackage
