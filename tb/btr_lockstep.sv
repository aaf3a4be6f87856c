// ======================================================================
// btr_lockstep.sv : released and patched btr compared in lock-step
// ======================================================================

`timescale 1ns/1ps

module btr #(
  parameter int LANES = 64
) (
  // Core clock and reset
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Channelizer stream
  input  logic        chn_valid,
  output logic        chn_ready,
  input  logic [31:0] chn_data,
  input  logic [5:0]  chn_tag,
  input  logic        chn_sob,
  input  logic        chn_eob,
  input  logic [23:0] sfc_count,

  // Demodulator stream
  output logic        dmd_valid,
  input  logic        dmd_ready,
  output logic [31:0] dmd_data,
  output logic        dmd_sob,
  output logic        dmd_eob,

  // Register port
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_wr,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // Scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // ------------------------------------------------------------------
  // Outputs of one design
  // ------------------------------------------------------------------
  typedef struct packed {
    logic        chn_ready;
    logic        dmd_valid;
    logic [31:0] dmd_data;
    logic        dmd_sob;
    logic        dmd_eob;
    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic [8:0]  scan_out;
  } outputs_t;

  localparam int PORTS = 8;

  outputs_t released;
  outputs_t patched;

  // ------------------------------------------------------------------
  // Released design
  // ------------------------------------------------------------------
  logic        released_chn_ready;
  logic        released_dmd_valid;
  logic [31:0] released_dmd_data;
  logic        released_dmd_sob;
  logic        released_dmd_eob;
  logic        released_reg_ack;
  logic [31:0] released_reg_rdata;
  logic [8:0]  released_scan_out;

  rel_btr #(
    .LANES (LANES)
  ) u_released (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .chn_valid  (chn_valid),
    .chn_ready  (released_chn_ready),
    .chn_data   (chn_data),
    .chn_tag    (chn_tag),
    .chn_sob    (chn_sob),
    .chn_eob    (chn_eob),
    .sfc_count  (sfc_count),
    .dmd_valid  (released_dmd_valid),
    .dmd_ready  (dmd_ready),
    .dmd_data   (released_dmd_data),
    .dmd_sob    (released_dmd_sob),
    .dmd_eob    (released_dmd_eob),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .reg_req    (reg_req),
    .reg_ack    (released_reg_ack),
    .reg_wr     (reg_wr),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (released_reg_rdata),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (released_scan_out)
  );

  assign released = '{chn_ready: released_chn_ready, dmd_valid: released_dmd_valid,
                      dmd_data: released_dmd_data, dmd_sob: released_dmd_sob,
                      dmd_eob: released_dmd_eob, reg_ack: released_reg_ack,
                      reg_rdata: released_reg_rdata, scan_out: released_scan_out};

  // ------------------------------------------------------------------
  // Patched design, whose outputs leave the wrapper
  // ------------------------------------------------------------------
  lp_btr #(
    .LANES (LANES)
  ) u_patched (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .chn_valid  (chn_valid),
    .chn_ready  (chn_ready),
    .chn_data   (chn_data),
    .chn_tag    (chn_tag),
    .chn_sob    (chn_sob),
    .chn_eob    (chn_eob),
    .sfc_count  (sfc_count),
    .dmd_valid  (dmd_valid),
    .dmd_ready  (dmd_ready),
    .dmd_data   (dmd_data),
    .dmd_sob    (dmd_sob),
    .dmd_eob    (dmd_eob),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_wr     (reg_wr),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  assign patched = '{chn_ready: chn_ready, dmd_valid: dmd_valid, dmd_data: dmd_data,
                     dmd_sob: dmd_sob, dmd_eob: dmd_eob, reg_ack: reg_ack,
                     reg_rdata: reg_rdata, scan_out: scan_out};

  // ------------------------------------------------------------------
  // Settings
  // ------------------------------------------------------------------
  string port_name [PORTS] = '{"chn_ready", "dmd_valid", "dmd_data", "dmd_sob", "dmd_eob",
                               "reg_ack", "reg_rdata", "scan_out"};

  bit      port_allowed [PORTS];
  int      report_limit;
  int      stop_limit;

  function automatic bit list_has(string list, string name);
    string item = "";
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == ",") begin
        if (item == name) return 1'b1;
        item = "";
      end else begin
        item = {item, string'(list.getc(i))};
      end
    end
    return 1'b0;
  endfunction

  initial begin
    string allow;
    if (!$value$plusargs("lockstep_allow=%s", allow)) allow = "";
    if (!$value$plusargs("lockstep_report=%d", report_limit)) report_limit = 20;
    if (!$value$plusargs("lockstep_stop=%d", stop_limit)) stop_limit = 200;
    foreach (port_name[p]) port_allowed[p] = list_has(allow, port_name[p]);
    if (allow != "") $display("LOCKSTEP allowed differences at %s", allow);
  end

  // ------------------------------------------------------------------
  // Comparison
  // ------------------------------------------------------------------
  // Both copies start from the same initial values, which the simulator
  // gives every variable. Comparison starts at the first sampling point
  // that sees either reset port asserted: before it the registers hold
  // power-up contents that the specification leaves open. From it on the
  // outputs are compared, including the edges that the synchronizers take
  // to pass the assertion to the registers.
  bit      started;
  realtime start_time;
  longint  samples;
  longint  differences;
  longint  allowed_differences;
  longint  port_differences [PORTS];
  realtime port_first [PORTS];
  bit      reported;

  function automatic void report();
    if (reported) return;
    reported = 1'b1;
    foreach (port_name[p]) begin
      string kind = port_allowed[p] ? "allowed" : "differences";
      if (port_differences[p] > 0)
        $display("LOCKSTEP PORT %s %s=%0d first at %t", port_name[p], kind, port_differences[p], port_first[p]);
    end
    $display("LOCKSTEP SUMMARY samples=%0d differences=%0d allowed=%0d from %t",
             samples, differences, allowed_differences, start_time);
    if (samples > 0 && differences == 0) $display("LOCKSTEP PASS");
    else                                 $display("LOCKSTEP FAIL");
  endfunction

  function automatic void compare_port(int p, logic [63:0] released_value, logic [63:0] patched_value,
                                       string where);
    if (released_value === patched_value) return;
    if (port_differences[p] == 0) port_first[p] = $realtime;
    port_differences[p]++;
    if (port_allowed[p]) begin
      allowed_differences++;
      return;
    end
    differences++;
    if (differences <= report_limit)
      $error("lockstep: %s differs before the %s at %t: released %0h, patched %0h",
             port_name[p], where, $realtime, released_value, patched_value);
  endfunction

  function automatic void compare(outputs_t released_sample, outputs_t patched_sample,
                                  logic core_rst_n_sample, logic cfg_rst_n_sample, string where);
    if (!started) begin
      if (core_rst_n_sample !== 1'b0 && cfg_rst_n_sample !== 1'b0) return;
      started    = 1'b1;
      start_time = $realtime;
    end
    samples++;
    compare_port(0, 64'(released_sample.chn_ready), 64'(patched_sample.chn_ready), where);
    compare_port(1, 64'(released_sample.dmd_valid), 64'(patched_sample.dmd_valid), where);
    compare_port(2, 64'(released_sample.dmd_data),  64'(patched_sample.dmd_data),  where);
    compare_port(3, 64'(released_sample.dmd_sob),   64'(patched_sample.dmd_sob),   where);
    compare_port(4, 64'(released_sample.dmd_eob),   64'(patched_sample.dmd_eob),   where);
    compare_port(5, 64'(released_sample.reg_ack),   64'(patched_sample.reg_ack),   where);
    compare_port(6, 64'(released_sample.reg_rdata), 64'(patched_sample.reg_rdata), where);
    compare_port(7, 64'(released_sample.scan_out),  64'(patched_sample.scan_out),  where);
    if (differences >= stop_limit) begin
      $display("LOCKSTEP stopped after %0d differences", differences);
      report();
      $finish;
    end
  endfunction

  // Sampling points, just before each edge of both clocks
  clocking core_rise @(posedge core_clk);
    input released, patched, core_rst_n, cfg_rst_n;
  endclocking

  clocking core_fall @(negedge core_clk);
    input released, patched, core_rst_n, cfg_rst_n;
  endclocking

  clocking cfg_rise @(posedge cfg_clk);
    input released, patched, core_rst_n, cfg_rst_n;
  endclocking

  clocking cfg_fall @(negedge cfg_clk);
    input released, patched, core_rst_n, cfg_rst_n;
  endclocking

  always @(core_rise)
    compare(core_rise.released, core_rise.patched, core_rise.core_rst_n, core_rise.cfg_rst_n,
            "rising edge of core_clk");

  always @(core_fall)
    compare(core_fall.released, core_fall.patched, core_fall.core_rst_n, core_fall.cfg_rst_n,
            "falling edge of core_clk");

  always @(cfg_rise)
    compare(cfg_rise.released, cfg_rise.patched, cfg_rise.core_rst_n, cfg_rise.cfg_rst_n,
            "rising edge of cfg_clk");

  always @(cfg_fall)
    compare(cfg_fall.released, cfg_fall.patched, cfg_fall.core_rst_n, cfg_fall.cfg_rst_n,
            "falling edge of cfg_clk");

  final report();

endmodule
