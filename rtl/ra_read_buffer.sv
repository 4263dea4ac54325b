// Read-data buffer

module ra_read_buffer
  import ra_pkg::*;
(
  // Link side
  input  logic              write_clk,
  input  logic              write_enable,
  input  logic [LINE_W-1:0] write_line,
  input  logic              write_beat,
  input  logic [BEAT_W-1:0] write_data,

  // Agent side
  input  logic              read_clk,
  input  logic              read_enable,
  input  logic [LINE_W-1:0] read_line,
  input  logic              read_beat,
  output logic [BEAT_W-1:0] read_data,

  // Test, low when left open
  input  logic              scan_en = 1'b0,
  input  logic              test_mode = 1'b0
);

  localparam int WORDS  = BEAT_W / 64;
  localparam int MACROS = 2 * WORDS;

  logic [63:0] macro_data [MACROS];
  logic        beat_selected;

  // Beat 0 in macros 0 to 3, beat 1 in macros 4 to 7
  for (genvar m = 0; m < MACROS; m++) begin : g_macro

    localparam logic MACRO_BEAT = (m >= WORDS);
    localparam int   WORD       = m % WORDS;

    ra_regfile_128x64 u_regfile (
      .write_clk     (write_clk),
      .write_enable  (write_enable && (write_beat == MACRO_BEAT)),
      .write_address (write_line),
      .write_data    (write_data[64*WORD +: 64]),
      .read_clk      (read_clk),
      .read_enable   (read_enable && (read_beat == MACRO_BEAT)),
      .read_address  (read_line),
      .read_data     (macro_data[m]),
      .scan_en       (scan_en)
    );

  end

  // Remember the beat being read
  always_ff @(posedge read_clk) begin
    if (read_enable) begin
      beat_selected <= read_beat;
    end
  end

  // Select the beat, and hold the read data at zero in test mode as in the
  // tracker
  always_comb begin
    for (int word = 0; word < WORDS; word++) begin
      if (test_mode) begin
        read_data[64*word +: 64] = '0;
      end else begin
        read_data[64*word +: 64] = beat_selected ? macro_data[WORDS + word] : macro_data[word];
      end
    end
  end

endmodule
