.. ======================================================================
.. 2026-12-23_frozen_signoff.rst : sign-off of the frozen database
.. ======================================================================

=========================================
Run 6: sign-off of the frozen database
=========================================

1 Run
=====

The frozen RTL of commit 84eaf1f, the bench of commit 15af059 and the flow of
commit 9a02563 were built from synthesis to GDS and signed off with
``signoff run signoff/btr.toml`` in 28 minutes. The verdict was SIGNOFF PASS,
with 29 checks passed and frozen, rebuilt, levels, faults and record not
applicable. The run wrote the first row of ``runs/signoff.csv``.

2 Report
========

The closing lines of the report are quoted below.

.. code-block:: none

   PASS  slack        39 of 39 items passed, 431 s
   PASS  gatesim      24 of 24 items passed, 1331 s
   PASS  mutants      2 of 2 items passed, 1498 s
   PASS  drc          3 of 3 items passed, 1616 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist,
           RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
           note: density was not checked
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS btr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Six mutants survived within the bars (u_corr.take_group and u_peak.c_last
never reset, u_uw.streaming, u_peak.a_leave, u_regs.take_request,
u_sched.result_done). The rtl check proved 23,406 of 23,634 compare points
and rested 228 points of the peak unit's partial products on 20,000 random
cycles.

3 Figures
=========

The main figures are listed below, from sign-off unless marked.

==================================  =====================================
Figure                              Value
==================================  =====================================
Setup slack, func, slow             +1.628 ns
Setup slack, func, typical, fast    +2.744 ns, +3.390 ns
Setup slack, shift, slow            +0.374 ns
Hold slack, func and shift, fast    +0.042 ns
Clock latency, skew (slow)          2.111 ns, 0.177 ns
Clock slew at registers (typical)   41 ps
Port skew                           0.082 ns
Cells placed, cell area             54,158, 957,729 um2
utilisation_pct                     51.8 %
Power, workload                     53.8 mW
Static IR drop                      0.064 % (0.76 mV)
DRC markers, router violations      0, 0
Burst cycles, workload              384
==================================  =====================================

The project's own scripts gave the figures below on the same database. The
SRAM and correlator paths come from ``scripts/sram_paths.tcl`` with the
func constraints and sign-off's extracted parasitics.

==================================  =====================================
Figure                              Value
==================================  =====================================
SRAM clock advance, slow            1.131 to 1.196 ns (window 1.05 to 1.35)
SRAM input hold, slow and fast      +0.412 ns, +0.161 ns
SRAM input setup, slow              +4.463 ns
SRAM read to capture, slow          +1.931 ns (time plan)
Broadcast to lane groups, slow      +2.888 ns
Lane accumulators, slow             +1.526 ns
Readout group and array, slow       +3.215 ns, +4.347 ns
Hold-buffer share                   0.039 % of cell area (limit 8 %)
Projected ECO size                  469 changes, 0.87 % (limit 6 %)
Scan chains flushed                 9 of 9, 7,361 flops
Unknown control outputs             none, RTL and netlist
==================================  =====================================

The hold-buffer share counts the buffers that hold repair inserted. The 92
delay cells that repair put on port input buffers add about 0.15 % more.
