// Behavioural clock gate for the scan netlist, as the kit's ICGx1 with its test enable.
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always_latch
    if (!CLK) enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule

module ICGx1_ASAP7_75t_SL (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  ICGx1_ASAP7_75t_L u_cell (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));

endmodule
