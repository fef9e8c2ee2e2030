// Simulation model of the ASAP7 latch-based clock gate
module ICGx1_ASAP7_75t_L (ENA, SE, CLK, GCLK);
  input  ENA;
  input  SE;
  input  CLK;
  output GCLK;

  reg enable_latch;

  // Transparent while the clock is low
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
