// Netlist of a broken hand-off: one cell that no library defines
module views_bad (a, clk, y);
  input a;
  input clk;
  output y;
  wire q_n;
  DFFHQNx1_ASAP7_75t_R u_flop (.D(a), .CLK(clk), .QN(q_n));
  INVx1_ASAP7_75t_R u_inv (.A(q_n), .Y(y));
  UNKNOWN_SPARE u_spare ();
endmodule
