// Clock gate cell model for own simulations (the SLVT twin of
// ICGx3_ASAP7_75t_L, which the clock tree uses since r21)

module ICGx3_ASAP7_75t_SL (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
