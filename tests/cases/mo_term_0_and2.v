// ======================================================================
// mo_term_0_and2.v : mapped term with a cell of no spare kind
// ======================================================================
module mo_term_0(in0, in1, term);
  input in0;
  input in1;
  output term;
  wire _01_;
  sg13g2_inv_2 _02_ (
    .Y(_01_),
    .A(in1)
  );
  sg13g2_and2_1 _03_ (
    .X(term),
    .A(in0),
    .B(_01_)
  );
endmodule
