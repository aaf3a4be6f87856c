// ======================================================================
// btr_phases_tb.sv : workload phases and gate duty around the bench
// ======================================================================

`timescale 1ns/1ps

module btr_phases_tb;

  btr_tb btr_tb ();

  // ------------------------------------------------------------------
  // Phases of one core cycle
  // ------------------------------------------------------------------
  // A cycle counts once, in the first phase of this order that holds.
  // Table loading runs from the end of the core reset until the block
  // is first enabled.
  localparam int RESET     = 0;
  localparam int LOADING   = 1;
  localparam int CORRELATE = 2;
  localparam int RESAMPLE  = 3;
  localparam int CAPTURE   = 4;
  localparam int REGISTERS = 5;
  localparam int WAITING   = 6;
  localparam int PHASES    = 7;

  localparam string NAMES [PHASES] = '{"reset", "table loading", "correlation", "resampling",
                                       "window capture", "register transfer", "waiting"};

  logic [PHASES-1:0] phase;
  logic              window_open;
  logic              enabled_once;
  logic              transfer;

  always_comb begin
    window_open = 1'b0;
    for (int t = 0; t < 4; t++) window_open |= (btr_tb.dut.u_ingest.state[t] == 2'd3);
    transfer = btr_tb.dut.reg_req | btr_tb.dut.reg_ack;

    phase            = '0;
    phase[RESET]     = !btr_tb.dut.core_rst_sync_n;
    phase[LOADING]   = !phase[RESET] && !enabled_once;
    phase[CORRELATE] = btr_tb.dut.u_sched.running | btr_tb.dut.u_sched.out_run;
    phase[RESAMPLE]  = btr_tb.dut.resamp_busy;
    phase[CAPTURE]   = window_open;
    phase[REGISTERS] = transfer;
    phase[WAITING]   = !(|phase[REGISTERS:RESET]);
  end

  // ------------------------------------------------------------------
  // Clock-gate enables of the released RTL
  // ------------------------------------------------------------------
  // One gate a group of eight lanes, at the bench's 64 lanes
  localparam int GROUPS = 8;
  localparam int GATES  = GROUPS + 3;

  logic [GATES-1:0] enable;
  string            gate_name [GATES];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign enable[g] = btr_tb.dut.u_corr.g_group[g].u_gate.enable;
    initial gate_name[g] = $sformatf("u_corr.g_group[%0d].u_gate", g);
  end

  assign enable[GROUPS]     = btr_tb.dut.u_peak.u_gate.enable;
  assign enable[GROUPS + 1] = btr_tb.dut.u_resamp.u_gate.enable;
  assign enable[GROUPS + 2] = btr_tb.dut.u_ingest.u_gate.enable;

  initial begin
    if ($bits(btr_tb.dut.group_enable) != GROUPS)
      $fatal(1, "PHASES FAIL: %0d correlator groups, %0d expected", $bits(btr_tb.dut.group_enable), GROUPS);
    gate_name[GROUPS]     = "u_peak.u_gate";
    gate_name[GROUPS + 1] = "u_resamp.u_gate";
    gate_name[GROUPS + 2] = "u_ingest.u_gate";
  end

  // ------------------------------------------------------------------
  // Counters
  // ------------------------------------------------------------------
  longint cycles;
  longint active_cycles;
  longint held      [PHASES];
  longint exclusive [PHASES];
  longint together  [PHASES][PHASES];
  longint loading_transfer;
  longint table_accesses;
  longint loading_tables;
  longint transfers;
  longint loading_transfers;
  longint enable_high        [GATES];
  longint enable_high_active [GATES];
  logic   table_request;
  logic   request;

  initial begin
    cycles            = 0;
    active_cycles     = 0;
    loading_transfer  = 0;
    table_accesses    = 0;
    loading_tables    = 0;
    transfers         = 0;
    loading_transfers = 0;
    enabled_once      = 1'b0;
    table_request     = 1'b0;
    request           = 1'b0;
    foreach (held[p]) begin
      held[p]      = 0;
      exclusive[p] = 0;
      foreach (together[p][q]) together[p][q] = 0;
    end
    foreach (enable_high[g]) begin
      enable_high[g]        = 0;
      enable_high_active[g] = 0;
    end
  end

  // Values of the cycle that this edge ends; a gate passes this edge
  // when its enable is high before it.
  always @(posedge btr_tb.dut.core_clk) begin
    bit   taken;
    logic tables;

    taken  = 1'b0;
    tables = btr_tb.dut.tp_req | btr_tb.dut.uw_req | btr_tb.dut.cf_req;
    cycles++;
    for (int p = 0; p < PHASES; p++) begin
      if (phase[p]) begin
        held[p]++;
        if (!taken) exclusive[p]++;
        taken = 1'b1;
        for (int q = 0; q < PHASES; q++) if (phase[q]) together[p][q]++;
      end
    end
    if (!phase[RESET] && !phase[LOADING]) active_cycles++;

    if (phase[LOADING] && transfer) loading_transfer++;
    if (tables && !table_request) begin
      table_accesses++;
      if (phase[LOADING]) loading_tables++;
    end
    if (btr_tb.dut.reg_req && !request) begin
      transfers++;
      if (phase[LOADING]) loading_transfers++;
    end
    table_request = tables;
    request       = btr_tb.dut.reg_req;

    for (int g = 0; g < GATES; g++) begin
      if (enable[g] === 1'b1) begin
        enable_high[g]++;
        if (!phase[RESET] && !phase[LOADING]) enable_high_active[g]++;
      end
    end

    if (btr_tb.dut.ctrl_enable) enabled_once = 1'b1;
  end

  // ------------------------------------------------------------------
  // Report
  // ------------------------------------------------------------------
  function automatic real share(longint count, longint total);
    return total ? 100.0 * real'(count) / real'(total) : 0.0;
  endfunction

  final begin
    automatic longint sum = 0;

    $display("PHASES run %0d core cycles, %0.3f us", cycles, $realtime / 1000.0);
    $display("PHASES %-20s %10s %8s %10s %8s", "phase", "held", "share", "exclusive", "share");
    for (int p = 0; p < PHASES; p++) begin
      sum += exclusive[p];
      $display("PHASE  %-20s %10d %7.2f%% %10d %7.2f%%", NAMES[p], held[p], share(held[p], cycles),
               exclusive[p], share(exclusive[p], cycles));
    end
    $display("PHASES %-20s %10s %8s %10d %7.2f%%", "total", "", "", sum, share(sum, cycles));
    for (int p = CORRELATE; p <= REGISTERS; p++) begin
      for (int q = p + 1; q <= REGISTERS; q++) begin
        $display("OVERLAP %-18s %-18s %10d %7.2f%%", NAMES[p], NAMES[q], together[p][q],
                 share(together[p][q], cycles));
      end
    end
    $display("LOADING %0d cycles, %0d register transfers and %0d table accesses, %0d cycles with a transfer open",
             held[LOADING], loading_transfers, loading_tables, loading_transfer);
    $display("TRANSFERS %0d register transfers, %0d table accesses in the run", transfers, table_accesses);
    $display("ENABLE %-28s %10s %8s %10s %8s", "gate", "high", "duty", "enabled", "duty");
    for (int g = 0; g < GATES; g++) begin
      $display("ENABLE %-28s %10d %7.2f%% %10d %7.2f%%", gate_name[g], enable_high[g],
               share(enable_high[g], cycles), enable_high_active[g], share(enable_high_active[g], active_cycles));
    end
    if (sum != cycles || cycles == 0 || held[LOADING] == 0 || active_cycles == 0)
      $display("PHASES FAIL: exclusive shares add up to %0d of %0d cycles, %0d loading and %0d enabled cycles",
               sum, cycles, held[LOADING], active_cycles);
    else
      $display("PHASES PASS");
  end

endmodule
