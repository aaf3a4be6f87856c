// ======================================================================
// btr_proof_choice.sv : free choice of a mutant's proof model
// ======================================================================

// A proof model is the frozen RTL with the mutated statement made a choice:
// with the output at 0 it is the frozen RTL, at 1 the mutant. The proof
// reads this module as a black box, so the choice is a free input in every
// cycle; this body is never used.
module btr_proof_choice (
  output logic choice
);

  assign choice = 1'b0;

endmodule
