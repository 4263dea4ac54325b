// Kit cells as black boxes

// Pins of the two library cells that the RTL instantiates, so that the
// structural check of the read path can elaborate the whole design.

(* blackbox *)
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
endmodule

(* blackbox *)
module OR2x2_ASAP7_75t_R (
  input  A,
  input  B,
  output Y
);
endmodule
