// Testbench formats and reporting

package ra_tb_pkg;

  // Sizes. Tags and buffer lines never reach 128; the tracker's own entry
  // count is the reset value of TRACKER_CAP, which each run reads at start.
  localparam int MAX_ENTRIES = 128;
  localparam int QUEUE_SLOTS = 64;
  localparam int SNOOP_TAGS  = 256;
  int entries = MAX_ENTRIES;

  typedef logic [45:0]  addr_t;
  typedef logic [79:0]  slot_t;
  typedef logic [319:0] flit_t;
  typedef logic [255:0] beat_t;

  // Fabric request opcodes and read responses
  localparam logic [1:0] OP_READ_SHARED = 2'd0;
  localparam logic [1:0] OP_READ_UNIQUE = 2'd1;
  localparam logic [1:0] OP_COPY_BACK   = 2'd2;
  localparam logic [1:0] OP_RESERVED    = 2'd3;

  localparam logic [1:0] RESP_SHARED = 2'd0;
  localparam logic [1:0] RESP_UNIQUE = 2'd1;
  localparam logic [1:0] RESP_ERROR  = 2'd2;

  // Link message types
  localparam logic [3:0] MSG_EMPTY           = 4'h0;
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

  // Registers
  localparam logic [7:0] REG_ID               = 8'h00;
  localparam logic [7:0] REG_READ_CREDITS     = 8'h04;
  localparam logic [7:0] REG_COPYBACK_CREDITS = 8'h08;
  localparam logic [7:0] REG_TRACKER_CAP      = 8'h0C;
  localparam logic [7:0] REG_STATUS           = 8'h10;
  localparam logic [7:0] REG_HOME_ERRORS      = 8'h14;
  localparam logic [7:0] REG_READ_ERRORS      = 8'h18;
  localparam logic [7:0] REG_FABRIC_ERRORS    = 8'h1C;
  localparam logic [7:0] REG_LINK_ERRORS      = 8'h20;
  localparam logic [31:0] ID_VALUE            = 32'h5652_0001;

  // Run-wide tallies
  int error_count = 0;
  int check_count = 0;
  bit stopped = 0;
  bit trace = 0;

  function automatic longint now_ps();
    return longint'($realtime / 1ps);
  endfunction

  function automatic void fail(string text);
    if (stopped)
      return;
    error_count++;
    if (error_count <= 40)
      $display("ERROR at %0.3f ns: %s", $realtime / 1ns, text);
    else if (error_count == 41)
      $display("ERROR further errors are counted, not printed");
  endfunction

  function automatic void info(string text);
    if (!stopped)
      $display("[%0.1f ns] %s", $realtime / 1ns, text);
  endfunction

  function automatic void note(string text);
    if (trace && !stopped)
      $display("[%0.3f ns] %s", $realtime / 1ns, text);
  endfunction

  // Count a check where it is evaluated. A check is a condition that fails
  // the run when it is true; the caller fails the run on the value returned.
  function automatic bit counted(logic condition);
    check_count++;
    return condition === 1'b1;
  endfunction

  // The same for a condition that must hold, where the caller fails the run
  // when it does not
  function automatic bit holds(logic condition);
    check_count++;
    return condition === 1'b1;
  endfunction

  function automatic void expect_equal(longint seen, longint wanted, string what);
    if (counted(seen != wanted))
      fail($sformatf("%s is %0d (0x%0h), expected %0d (0x%0h)", what, seen, seen, wanted, wanted));
  endfunction

  // String literals of different lengths in a ?: become packed vectors
  function automatic string choose(bit condition, string yes, string no);
    return condition ? yes : no;
  endfunction

  function automatic string type_name(logic [3:0] kind);
    case (kind)
      MSG_EMPTY:           return "empty";
      MSG_READ_SHARED:     return "ReadShared";
      MSG_READ_UNIQUE:     return "ReadUnique";
      MSG_SNOOP_RESP:      return "SnoopResp";
      MSG_CREDIT_RETURN:   return "CreditReturn";
      MSG_SESSION_START:   return "SessionStart";
      MSG_COPY_BACK_ACK:   return "CopyBackAck";
      MSG_SNOOP:           return "Snoop";
      MSG_SESSION_ACK:     return "SessionAck";
      MSG_COPY_BACK:       return "CopyBack";
      MSG_SNOOP_RESP_DATA: return "SnoopRespData";
      MSG_READ_DATA:       return "ReadData";
      default:             return $sformatf("type 0x%0h", kind);
    endcase
  endfunction

  function automatic bit is_data_type(logic [3:0] kind);
    return kind == MSG_COPY_BACK || kind == MSG_SNOOP_RESP_DATA || kind == MSG_READ_DATA;
  endfunction

  // Line contents
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  // Version 0 is the home's first memory contents. Every later version is a
  // write by the L2, so any beat names its line, version and half.
  function automatic beat_t line_beat(addr_t addr, int unsigned version, bit beat);
    beat_t data;
    logic [63:0] base;
    base = mix64({18'd0, addr});
    for (int word = 0; word < 4; word++)
      data[64 * word +: 64] = mix64(base ^ {version, 29'd0, beat, word[1:0]});
    return data;
  endfunction

  // Fabric words
  function automatic logic [63:0] request_word(logic [1:0] opcode, addr_t addr, logic [9:0] tid, logic [5:0] attributes);
    return {attributes, tid, opcode, addr};
  endfunction

  // Slots from the home
  function automatic slot_t copy_back_ack_slot(int tag);
    slot_t slot = '0;
    slot[3:0]  = MSG_COPY_BACK_ACK;
    slot[11:4] = tag[7:0];
    return slot;
  endfunction

  function automatic slot_t snoop_slot(int tag, bit invalidate, addr_t addr);
    slot_t slot = '0;
    slot[3:0]   = MSG_SNOOP;
    slot[11:4]  = tag[7:0];
    slot[13:12] = invalidate ? 2'd1 : 2'd0;
    slot[59:14] = addr;
    return slot;
  endfunction

  function automatic slot_t session_ack_slot();
    slot_t slot = '0;
    slot[3:0] = MSG_SESSION_ACK;
    return slot;
  endfunction

  function automatic slot_t typed_slot(logic [3:0] kind, int tag);
    slot_t slot = '0;
    slot[3:0]  = kind;
    slot[11:4] = tag[7:0];
    return slot;
  endfunction

  function automatic flit_t slot_flit(slot_t slot0, slot_t slot1 = '0, slot_t slot2 = '0, slot_t slot3 = '0);
    return {slot3, slot2, slot1, slot0};
  endfunction

  function automatic slot_t flit_slot(flit_t flit, int index);
    return flit[80 * index +: 80];
  endfunction

  function automatic flit_t read_data_flit(int tag, bit beat, logic [1:0] state, beat_t data);
    flit_t flit = '0;
    flit[3:0]    = MSG_READ_DATA;
    flit[4]      = beat;
    flit[13:6]   = tag[7:0];
    flit[15:14]  = state;
    flit[319:64] = data;
    return flit;
  endfunction

  function automatic flit_t data_flit(logic [3:0] kind, int tag, bit beat, addr_t addr, beat_t data);
    flit_t flit = '0;
    flit[3:0]    = kind;
    flit[4]      = beat;
    flit[13:6]   = tag[7:0];
    flit[61:16]  = addr;
    flit[319:64] = data;
    return flit;
  endfunction

  function automatic longint ceil_div(longint numerator, longint denominator);
    if (numerator <= 0)
      return -((-numerator) / denominator);
    return (numerator + denominator - 1) / denominator;
  endfunction

endpackage
