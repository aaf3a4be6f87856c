// ======================================================================
// no_taint_lemmas.sv : the lemma that the choice never taints a register
// ======================================================================

// The smallest lemma module: it holds while no register is tainted. It
// serves the bad-input test of the taint proof, whose observable mutant
// must break it.

module btr_lemmas (
  input  logic core_clk,
  input  logic taint_any,
  output logic holds
);

  assign holds = !taint_any;

endmodule
