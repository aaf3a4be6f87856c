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
  patched_btr #(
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

  // A narrower allowance holds one port during the acknowledge of one
  // access kind at one address, given as PORT:KIND:ADDRESS
  // (reg_rdata:read:0E). A fourth field makes it exact: the released and
  // patched values in hex (0/1), or misses, the released design's
  // undetected bursts since its BURSTS was last cleared, by which its
  // BURSTS must read higher. An exact allowance is checked in every sample
  // of its acknowledges, so equal values that break it fail as well.
  typedef enum {DIFFER_ANY, DIFFER_VALUES, DIFFER_MISSES} difference_t;

  typedef struct {
    int          port;
    bit          write;
    logic [7:0]  addr;
    difference_t difference;
    string       exact;
    logic [63:0] released_value;
    logic [63:0] patched_value;
    longint      count;
    realtime     first;
  } access_rule_t;

  localparam logic [7:0] ADDR_BURSTS = 8'h0D;

  access_rule_t access_rules [$];

  function automatic void split(string list, byte separator, ref string items [$]);
    string item = "";
    items.delete();
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == separator) begin
        items.push_back(item);
        item = "";
      end else begin
        item = {item, string'(list.getc(i))};
      end
    end
  endfunction

  function automatic bit list_has(string list, string name);
    string items [$];
    split(list, ",", items);
    foreach (items[i]) if (items[i] == name) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int port_index(string name);
    foreach (port_name[p]) if (port_name[p] == name) return p;
    return -1;
  endfunction

  function automatic bit hex_byte(string text, output logic [7:0] value);
    value = '0;
    if (text.len() < 1 || text.len() > 2) return 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      byte c = text.getc(i);
      if      (c >= "0" && c <= "9") value = {value[3:0], 4'(c - "0")};
      else if (c >= "a" && c <= "f") value = {value[3:0], 4'(c - "a" + 10)};
      else if (c >= "A" && c <= "F") value = {value[3:0], 4'(c - "A" + 10)};
      else return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit hex_value(string text, output logic [63:0] value);
    value = '0;
    if (text.len() < 1 || text.len() > 16) return 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      byte c = text.getc(i);
      if      (c >= "0" && c <= "9") value = {value[59:0], 4'(c - "0")};
      else if (c >= "a" && c <= "f") value = {value[59:0], 4'(c - "a" + 10)};
      else if (c >= "A" && c <= "F") value = {value[59:0], 4'(c - "A" + 10)};
      else return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit exact_read(string text, ref access_rule_t rule);
    string values [$];
    rule.difference = DIFFER_ANY;
    rule.exact      = text;
    if (text == "") return 1'b1;
    if (text == "misses") begin
`ifdef LOCKSTEP_MISSES
      rule.difference = DIFFER_MISSES;
      return !rule.write && rule.addr == ADDR_BURSTS;
`else
      return 1'b0;
`endif
    end
    split(text, "/", values);
    rule.difference = DIFFER_VALUES;
    return values.size() == 2 && hex_value(values[0], rule.released_value) &&
           hex_value(values[1], rule.patched_value);
  endfunction

  // An allowance that does not read fails the run
  function automatic void access_rules_read(string list);
    string items [$];
    string fields [$];
    if (list == "") return;
    split(list, ",", items);
    foreach (items[i]) begin
      access_rule_t rule;
      split(items[i], ":", fields);
      if (!(fields.size() inside {3, 4}) || port_index(fields[0]) < 0 || !(fields[1] inside {"read", "write"}) ||
          !hex_byte(fields[2], rule.addr)) begin
        $error("lockstep: allowance '%s' is not PORT:read:ADDRESS or PORT:write:ADDRESS", items[i]);
        continue;
      end
      rule.port  = port_index(fields[0]);
      rule.write = fields[1] == "write";
      rule.count = 0;
      if (!exact_read(fields.size() == 4 ? fields[3] : "", rule)) begin
        $error("lockstep: allowance '%s' names a difference that this build cannot check", items[i]);
        continue;
      end
      access_rules.push_back(rule);
      $display("LOCKSTEP allowed difference at %s during %s acknowledges of address %h%s", fields[0], fields[1],
               rule.addr, rule.exact == "" ? "" : $sformatf(", exactly %s", rule.exact));
    end
  endfunction

  initial begin
    string allow;
    string access;
    if (!$value$plusargs("lockstep_allow=%s", allow)) allow = "";
    if (!$value$plusargs("lockstep_allow_access=%s", access)) access = "";
    if (!$value$plusargs("lockstep_report=%d", report_limit)) report_limit = 20;
    if (!$value$plusargs("lockstep_stop=%d", stop_limit)) stop_limit = 200;
    foreach (port_name[p]) port_allowed[p] = list_has(allow, port_name[p]);
    if (allow != "") $display("LOCKSTEP allowed differences at %s", allow);
    access_rules_read(access);
  end

  // ------------------------------------------------------------------
  // Request of the current acknowledge
  // ------------------------------------------------------------------
  // The master holds direction and address until reg_ack rises, so they
  // are taken at every rising cfg_clk edge that sees a request and no
  // acknowledge of the released design.
  logic       request_wr;
  logic [7:0] request_addr;

  always @(posedge cfg_clk) begin
    if (reg_req === 1'b1 && released_reg_ack !== 1'b1) begin
      request_wr   <= reg_wr;
      request_addr <= reg_addr;
    end
  end

  // ------------------------------------------------------------------
  // Undetected bursts of the released design
  // ------------------------------------------------------------------
  // The count is taken inside the released design's register block, not
  // at the ports. It clears where BURSTS clears, on a core reset and on a
  // BURSTS write, which wins over an event in the same cycle, and it is
  // latched where the read register loads for a read of BURSTS. A core
  // reset during the acknowledge or a burst taken while the request
  // crosses the synchronizer then leaves it in step with the read data.
  logic [15:0] released_misses_read;
  logic [15:0] misses_sample;

`ifdef LOCKSTEP_MISSES
  logic [15:0] released_misses;

  always @(posedge u_released.u_regs.core_clk or negedge u_released.u_regs.core_rst_n) begin
    if (!u_released.u_regs.core_rst_n) begin
      released_misses <= '0;
    end else if (u_released.u_regs.register_write && u_released.u_regs.hold_addr == ADDR_BURSTS) begin
      released_misses <= '0;
    end else if (u_released.u_regs.miss_event) begin
      released_misses <= released_misses + 16'd1;
    end
  end

  always @(posedge u_released.u_regs.core_clk) begin
    if (u_released.u_regs.register_read && u_released.u_regs.hold_addr == ADDR_BURSTS) begin
      released_misses_read <= released_misses;
    end
  end
`else
  assign released_misses_read = '0;
`endif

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
    foreach (access_rules[r]) begin
      string kind  = access_rules[r].write ? "write" : "read";
      string first = access_rules[r].count > 0 ? $sformatf(" first at %t", access_rules[r].first) : "";
      string exact = access_rules[r].exact == "" ? "" : {" ", access_rules[r].exact};
      $display("LOCKSTEP ACCESS %s %s %h%s allowed=%0d%s", port_name[access_rules[r].port], kind,
               access_rules[r].addr, exact, access_rules[r].count, first);
    end
    $display("LOCKSTEP SUMMARY samples=%0d differences=%0d allowed=%0d from %t",
             samples, differences, allowed_differences, start_time);
    if (samples > 0 && differences == 0) $display("LOCKSTEP PASS");
    else                                 $display("LOCKSTEP FAIL");
  endfunction

  // Index of the access rule that covers port p in this sample, or -1
  function automatic int access_rule(int p, bit acknowledged, logic wr, logic [7:0] addr);
    if (!acknowledged) return -1;
    foreach (access_rules[r])
      if (access_rules[r].port == p && wr === access_rules[r].write && addr === access_rules[r].addr) return r;
    return -1;
  endfunction

  function automatic bit exact_holds(int rule, logic [63:0] released_value, logic [63:0] patched_value);
    case (access_rules[rule].difference)
      DIFFER_VALUES: return released_value === access_rules[rule].released_value &&
                            patched_value === access_rules[rule].patched_value;
      DIFFER_MISSES: return released_value[63:16] === patched_value[63:16] &&
                            16'(released_value[15:0] - patched_value[15:0]) === misses_sample;
      default:       return 1'b1;
    endcase
  endfunction

  function automatic void compare_port(int p, logic [63:0] released_value, logic [63:0] patched_value,
                                       string where, int rule = -1);
    if (rule >= 0 && !exact_holds(rule, released_value, patched_value)) begin
      string kind  = access_rules[rule].write ? "write" : "read";
      string count = access_rules[rule].difference == DIFFER_MISSES ?
                     $sformatf(", %0d undetected bursts counted by the released design", misses_sample) : "";
      if (port_differences[p] == 0) port_first[p] = $realtime;
      port_differences[p]++;
      differences++;
      if (differences <= report_limit)
        $error("lockstep: %s differs from its allowance at %s %h before the %s at %t: released %0h, patched %0h%s",
               port_name[p], kind, access_rules[rule].addr, where, $realtime, released_value, patched_value, count);
      return;
    end
    if (released_value === patched_value) return;
    if (rule >= 0) begin
      if (access_rules[rule].count == 0) access_rules[rule].first = $realtime;
      access_rules[rule].count++;
      allowed_differences++;
      return;
    end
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

  // A sample is taken in an acknowledge when both designs show reg_ack
  // high; the request is the one that the released design acknowledges.
  function automatic void compare(outputs_t released_sample, outputs_t patched_sample,
                                  logic core_rst_n_sample, logic cfg_rst_n_sample,
                                  logic wr_sample, logic [7:0] addr_sample, logic [15:0] misses_read_sample,
                                  string where);
    bit acknowledged;
    if (!started) begin
      if (core_rst_n_sample !== 1'b0 && cfg_rst_n_sample !== 1'b0) return;
      started    = 1'b1;
      start_time = $realtime;
    end
    samples++;
    misses_sample = misses_read_sample;
    acknowledged = released_sample.reg_ack === 1'b1 && patched_sample.reg_ack === 1'b1;
    compare_port(0, 64'(released_sample.chn_ready), 64'(patched_sample.chn_ready), where,
                 access_rule(0, acknowledged, wr_sample, addr_sample));
    compare_port(1, 64'(released_sample.dmd_valid), 64'(patched_sample.dmd_valid), where,
                 access_rule(1, acknowledged, wr_sample, addr_sample));
    compare_port(2, 64'(released_sample.dmd_data),  64'(patched_sample.dmd_data),  where,
                 access_rule(2, acknowledged, wr_sample, addr_sample));
    compare_port(3, 64'(released_sample.dmd_sob),   64'(patched_sample.dmd_sob),   where,
                 access_rule(3, acknowledged, wr_sample, addr_sample));
    compare_port(4, 64'(released_sample.dmd_eob),   64'(patched_sample.dmd_eob),   where,
                 access_rule(4, acknowledged, wr_sample, addr_sample));
    compare_port(5, 64'(released_sample.reg_ack),   64'(patched_sample.reg_ack),   where,
                 access_rule(5, acknowledged, wr_sample, addr_sample));
    compare_port(6, 64'(released_sample.reg_rdata), 64'(patched_sample.reg_rdata), where,
                 access_rule(6, acknowledged, wr_sample, addr_sample));
    compare_port(7, 64'(released_sample.scan_out),  64'(patched_sample.scan_out),  where,
                 access_rule(7, acknowledged, wr_sample, addr_sample));
    if (differences >= stop_limit) begin
      $display("LOCKSTEP stopped after %0d differences", differences);
      report();
      $finish;
    end
  endfunction

  // Sampling points, just before each edge of both clocks
  clocking core_rise @(posedge core_clk);
    input released, patched, core_rst_n, cfg_rst_n, request_wr, request_addr, released_misses_read;
  endclocking

  clocking core_fall @(negedge core_clk);
    input released, patched, core_rst_n, cfg_rst_n, request_wr, request_addr, released_misses_read;
  endclocking

  clocking cfg_rise @(posedge cfg_clk);
    input released, patched, core_rst_n, cfg_rst_n, request_wr, request_addr, released_misses_read;
  endclocking

  clocking cfg_fall @(negedge cfg_clk);
    input released, patched, core_rst_n, cfg_rst_n, request_wr, request_addr, released_misses_read;
  endclocking

  always @(core_rise)
    compare(core_rise.released, core_rise.patched, core_rise.core_rst_n, core_rise.cfg_rst_n,
            core_rise.request_wr, core_rise.request_addr, core_rise.released_misses_read,
            "rising edge of core_clk");

  always @(core_fall)
    compare(core_fall.released, core_fall.patched, core_fall.core_rst_n, core_fall.cfg_rst_n,
            core_fall.request_wr, core_fall.request_addr, core_fall.released_misses_read,
            "falling edge of core_clk");

  always @(cfg_rise)
    compare(cfg_rise.released, cfg_rise.patched, cfg_rise.core_rst_n, cfg_rise.cfg_rst_n,
            cfg_rise.request_wr, cfg_rise.request_addr, cfg_rise.released_misses_read,
            "rising edge of cfg_clk");

  always @(cfg_fall)
    compare(cfg_fall.released, cfg_fall.patched, cfg_fall.core_rst_n, cfg_fall.cfg_rst_n,
            cfg_fall.request_wr, cfg_fall.request_addr, cfg_fall.released_misses_read,
            "falling edge of cfg_clk");

  final report();

endmodule
