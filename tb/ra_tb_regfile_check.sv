// Read-data register file word check

module ra_tb_regfile_check
  import ra_tb_pkg::*;
(
  input logic       wclk,
  input logic       rclk,
  input logic       wen_in,
  input logic       ren_in,
  input logic [6:0] waddr_in,
  input logic [6:0] raddr_in
);

  // Judge from the settled reset on, and not while a stitched netlist shifts.
  // Until then the netlist's flops hold any value, so the pins may show
  // accesses that no functional state makes.
  logic armed;
  assign armed = vervain_ra_tb.agent_settled && vervain_ra_tb.link_settled && !vervain_ra_tb.u_monitor.shifting;

  // Name the macro, the parent of this check
  string here = $sformatf("%m");
  string macro_name;

  initial begin
    macro_name = here;
    for (int index = here.len() - 1; index > 0; index--)
      if (here[index] == ".") begin
        macro_name = here.substr(0, index - 1);
        break;
      end
  end

  // Access cycles, each from its edge to the next edge of the same clock
  bit         write_open = 0;
  bit         read_open  = 0;
  logic [6:0] write_word;
  logic [6:0] read_word;
  longint     write_edge_ps;
  longint     read_edge_ps;
  longint     write_period_ps = 0;
  longint     read_period_ps  = 0;
  longint     previous_write_clock_ps = -1;
  longint     previous_read_clock_ps  = -1;

  // Closest approach of a read and a write of one word, for +trace
  longint write_end_ps [128];
  longint read_end_ps [128];
  longint closest_read_ps  = -1;
  longint closest_write_ps = -1;

  initial
    for (int word = 0; word < 128; word++) begin
      write_end_ps[word] = -1;
      read_end_ps[word]  = -1;
    end

  function automatic longint closer(longint closest_ps, longint gap_ps, string what);
    if (closest_ps >= 0 && gap_ps >= closest_ps)
      return closest_ps;
    note($sformatf("%s: %s %0d ps, the closest so far", macro_name, what, gap_ps));
    return gap_ps;
  endfunction

  // Close the last write cycle and open the next
  always @(posedge wclk) begin
    longint now;
    now = now_ps();
    if (previous_write_clock_ps >= 0)
      write_period_ps = now - previous_write_clock_ps;
    previous_write_clock_ps = now;
    if (write_open)
      write_end_ps[write_word] = now;
    write_open = 0;
    if (armed && wen_in === 1'b1) begin
      if (read_open && read_word == waddr_in)
        fail($sformatf("%s: word %0d written on the wclk edge at %0.3f ns inside the cycle of its read on the rclk edge at %0.3f ns (rclk period %0.3f ns)",
                       macro_name, waddr_in, now / 1000.0, read_edge_ps / 1000.0, read_period_ps / 1000.0));
      else if (read_end_ps[waddr_in] >= 0)
        closest_write_ps = closer(closest_write_ps, now - read_end_ps[waddr_in], "a write after the end of a read of its word by");
      write_open    = 1;
      write_word    = waddr_in;
      write_edge_ps = now;
    end
  end

  // Close the last read cycle and open the next
  always @(posedge rclk) begin
    longint now;
    now = now_ps();
    if (previous_read_clock_ps >= 0)
      read_period_ps = now - previous_read_clock_ps;
    previous_read_clock_ps = now;
    if (read_open)
      read_end_ps[read_word] = now;
    read_open = 0;
    if (armed && ren_in === 1'b1) begin
      if (write_open && write_word == raddr_in)
        fail($sformatf("%s: word %0d read on the rclk edge at %0.3f ns inside the cycle of its write on the wclk edge at %0.3f ns (wclk period %0.3f ns)",
                       macro_name, raddr_in, now / 1000.0, write_edge_ps / 1000.0, write_period_ps / 1000.0));
      else if (write_end_ps[raddr_in] >= 0)
        closest_read_ps = closer(closest_read_ps, now - write_end_ps[raddr_in], "a read after the end of a write of its word by");
      read_open    = 1;
      read_word    = raddr_in;
      read_edge_ps = now;
    end
  end

endmodule

// Every read-data register file of the design, at its pins
bind fakeregfile_128x64 ra_tb_regfile_check u_word_check (
  .wclk     (wclk),
  .rclk     (rclk),
  .wen_in   (wen_in),
  .ren_in   (ren_in),
  .waddr_in (waddr_in),
  .raddr_in (raddr_in)
);
