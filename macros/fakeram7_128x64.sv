// fakeram7_128x64 simulation model

// The kit's Liberty view has one arc to rd_out, from the rising edge of clk
// with no condition, and says nothing of what rd_out holds after a cycle
// without a read. The model therefore registers rd_out on the rising edge
// of a read (ce_in high, we_in low) and makes it unknown after every other
// edge, so a user must take read data in the cycle after the read. Writes
// store wd_in whole. Supply pins are left out, as in every netlist.

module fakeram7_128x64 (
  output reg  [63:0] rd_out,
  input  wire [6:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] memory [0:127];

  integer i;

  // Read or write on the rising edge
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {64{1'bx}};
    end

    if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      memory[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      // Spoil every word after a write to an unknown place
      for (i = 0; i < 128; i = i + 1) begin
        memory[i] <= {64{1'bx}};
      end
    end
  end

endmodule
