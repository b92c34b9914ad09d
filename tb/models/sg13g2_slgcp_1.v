// Behavioural clock gate for simulation of the RTL; the kit model does not build in Verilator.
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable;

  // Latch transparent while CLK is low
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
