// ======================================================================
// btr_legal_master.sv : register port master that keeps the handshake
// ======================================================================

// Any input sequence comes out as one that a master may drive under the
// handshake of Section 3.1 of the ports and registers description: a request
// stays up with its fields unchanged until reg_ack rises, and no request
// rises while reg_ack is high. The rules apply while the cfg domain is out
// of reset, which it enters and leaves two edges after cfg_rst_n changes.
// A request seen in the first cycle after the reset counts as a new one.
module btr_legal_master (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_in,
  input  logic        wr_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wdata_in,
  input  logic        ack,
  output logic        req,
  output logic        wr,
  output logic [7:0]  addr,
  output logic [31:0] wdata
);

  logic [1:0]  reset_history = 2'b00;
  logic        domain_up_last = 1'b0;
  logic        req_last = 1'b0;
  logic [40:0] fields_last = '0;
  logic        domain_up;
  logic        waiting;

  assign domain_up = reset_history[1];
  assign waiting   = req_last && !ack && domain_up && domain_up_last;

  assign req                 = waiting ? 1'b1 : (domain_up && ack && !req_last) ? 1'b0 : req_in;
  assign {wr, addr, wdata}   = waiting ? fields_last : {wr_in, addr_in, wdata_in};

  always_ff @(posedge clk) begin
    reset_history  <= {reset_history[0], rst_n};
    domain_up_last <= domain_up;
    req_last       <= req;
    fields_last    <= {wr, addr, wdata};
  end

endmodule
