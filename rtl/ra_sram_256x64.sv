// Tracker SRAM wrapper

module ra_sram_256x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,

  // Test, low when left open
  input  logic        scan_en = 1'b0
);

  // Block both enables in scan shift, where the shifting state would
  // write the SRAM
  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (enable && !scan_en),
    .we_in   (write && !scan_en),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
