// ---------------------------------------------------------------------------
// ICGx2_ASAP7_75t_L.v  Simulation model of the clock gate cell
// ---------------------------------------------------------------------------

module ICGx2_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  // Latch open while the clock is low
  always @*
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
