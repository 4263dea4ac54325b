// Scan rule of the read-path proof

// A read of an edge with scan_en high is never taken in functional mode:
// the next edge has test_mode high, which holds the read data at zero.
// Read with the formal Verilog front end, which keeps the assumption.

module read_path_scan_rule (
  input wire clk,
  input wire scan_en,
  input wire test_mode
);

  reg scan_en_last;

  always @(posedge clk) begin
    scan_en_last <= scan_en;
  end

  always @* begin
    assume (!(scan_en_last && !test_mode));
  end

endmodule
