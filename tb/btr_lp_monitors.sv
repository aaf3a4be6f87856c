// ======================================================================
// btr_lp_monitors.sv : SRAM pin and gated clock counts by bind
// ======================================================================

`timescale 1ns/1ps

// The monitors are bound to the kit's SRAM macros and clock-gate cell, so
// they find the same instances in the RTL and in a flat netlist, where the
// units' own signals are no longer reachable by name.

package btr_lp_monitor_pkg;

  longint sram_enabled [string];
  longint sram_reads   [string];
  longint sram_writes  [string];
  longint sram_total;
  int     sram_misses;
  string  sram_first_miss;
  longint gate_edges [string];

  // Instance path from the unit down, without the bench, the cell and the
  // monitor (u_uw.u_sram.u_macro.u_monitor gives u_uw.u_sram)
  function automatic string unit_path(string path);
    int first = 0;
    int last  = path.len() - 1;
    int dots  = 0;

    for (int i = 0; i + 4 <= path.len(); i++) begin
      if (path.substr(i, i + 3) == "dut.") begin
        first = i + 4;
        break;
      end
    end
    for (int i = path.len() - 1; i > first; i--) begin
      if (path[i] == ".") dots++;
      if (dots == 2) begin
        last = i - 1;
        break;
      end
    end
    if (path[first] == "\\") first++;
    return path.substr(first, last);
  endfunction

  // Printed by the case dispatch ahead of the verdict, which must stay
  // the run's last line
  function automatic void report();
    foreach (sram_enabled[name]) begin
      string column = name;
      while (column.len() < 26) column = {column, " "};
      $display("SRAM %s enabled %9d reads %9d writes %9d", column, sram_enabled[name], sram_reads[name],
               sram_writes[name]);
    end
    $display("SRAM %0d enabled cycles in all, %0d of them not exactly one read or one write", sram_total,
             sram_misses);
  endfunction

endpackage

// ----------------------------------------------------------------------
// SRAM accesses
// ----------------------------------------------------------------------
// Reads and writes are the enabled cycles with REN or WEN high. An
// enabled cycle must be exactly one of them: a read enable during a write
// drives the word written through to the output, and an enable with
// neither costs an access without a use.
module btr_lp_sram_monitor (
  input logic clk,
  input logic men,
  input logic wen,
  input logic ren
);

  import btr_lp_monitor_pkg::*;

  string name;

  initial begin
    name               = unit_path($sformatf("%m"));
    sram_enabled[name] = 0;
    sram_reads[name]   = 0;
    sram_writes[name]  = 0;
  end

  // Pins as the macro samples them at this edge
  always @(posedge clk) begin
    if (men === 1'b1) begin
      sram_enabled[name]++;
      sram_total++;
      if (ren === 1'b1) sram_reads[name]++;
      if (wen === 1'b1) sram_writes[name]++;
      if ({ren, wen} !== 2'b10 && {ren, wen} !== 2'b01) begin
        sram_misses++;
        if (sram_misses == 1) sram_first_miss = $sformatf("%s enabled with REN %b and WEN %b", name, ren, wen);
      end
    end
  end

endmodule

// ----------------------------------------------------------------------
// Gated clock edges
// ----------------------------------------------------------------------
module btr_lp_gate_monitor (
  input logic gclk
);

  import btr_lp_monitor_pkg::*;

  string name;

  initial begin
    name             = unit_path($sformatf("%m"));
    gate_edges[name] = 0;
  end

  always @(posedge gclk) gate_edges[name]++;

endmodule

bind RM_IHPSG13_1P_512x32_c2_bm_bist btr_lp_sram_monitor u_monitor (
  .clk (A_CLK), .men (A_MEN), .wen (A_WEN), .ren (A_REN)
);

bind RM_IHPSG13_1P_256x16_c2_bm_bist btr_lp_sram_monitor u_monitor (
  .clk (A_CLK), .men (A_MEN), .wen (A_WEN), .ren (A_REN)
);

bind RM_IHPSG13_1P_64x64_c2_bm_bist btr_lp_sram_monitor u_monitor (
  .clk (A_CLK), .men (A_MEN), .wen (A_WEN), .ren (A_REN)
);

bind sg13g2_slgcp_1 btr_lp_gate_monitor u_monitor (
  .gclk (GCLK)
);
