// ======================================================================
// sg13g2_slgcp_1.sv : behavioral clock gate cell for local simulation
// ======================================================================

module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire CLK,
  input  wire GATE,
  input  wire SCE
);

  // Latch open while the clock is low, as in the cell
  logic enable;

  always_latch if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
