// fakeregfile_128x64 simulation model

// The kit's Liberty view has one arc to rdata_out, from the rising edge of
// rclk with no condition, and says nothing of what rdata_out holds after a
// cycle without a read. The model therefore registers rdata_out on the
// rising edge of rclk with ren_in high and makes it unknown after every
// other edge. Writes take place on the rising edge of wclk with wen_in
// high, bit by bit where wmask_in is high. A read and a write of one word
// at the same instant return the old word. Supply pins are left out, as
// in every netlist.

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

  reg [63:0] memory [0:127];

  integer i;

  // Write on the rising edge of wclk
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end else if (wen_in !== 1'b0) begin
      // Spoil every word after a write to an unknown place
      for (i = 0; i < 128; i = i + 1) begin
        memory[i] <= {64{1'bx}};
      end
    end
  end

  // Read on the rising edge of rclk
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      rdata_out <= memory[raddr_in];
    end else begin
      rdata_out <= {64{1'bx}};
    end
  end

endmodule
