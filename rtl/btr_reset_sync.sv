// ======================================================================
// btr_reset_sync.sv : reset synchronizer with scan bypass
// ======================================================================

module btr_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic meta;
  logic sync;

  // Assertion is synchronized as well as release, so registers that drive
  // SRAM pins never clear inside the SRAM hold window after an edge.
  always_ff @(posedge clk) begin
    meta <= rst_n_in;
    sync <= meta;
  end

  assign rst_n_out = scan_mode ? rst_n_in : sync;

endmodule
