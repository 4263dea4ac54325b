// Register file stand-in for proofs

// Replaces the simulation model of the macro in the read-path proof. A read
// edge loads read_word, the word that the memory holds at raddr_in, and any
// other edge loads unknown_word, which stands for the model's unknown. The
// proof's top drives both through hierarchical assignments: read_word is
// shared by the two copies of the design, unknown_word is free in each.
// Writes are not modelled, because the memory is the same in both copies.

module fakeregfile_128x64 (
  output reg  [63:0] rdata_out,
  input  wire [63:0] wdata_in,
  input  wire [6:0]  raddr_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wmask_in,
  input  wire        wen_in,
  input  wire        ren_in,
  input  wire        wclk,
  input  wire        rclk
);

  logic [63:0] read_word;
  logic [63:0] unknown_word;

  always_ff @(posedge rclk) begin
    rdata_out <= ren_in ? read_word : unknown_word;
  end

endmodule
