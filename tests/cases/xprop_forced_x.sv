// ======================================================================
// xprop_forced_x.sv : core reset port held unknown
// ======================================================================

`timescale 1ns/1ps

module xprop_forced_x;

  // The core domain never leaves its power-up state.
  initial force btr_xprop_tb.core_rst_n = 1'bx;

endmodule
