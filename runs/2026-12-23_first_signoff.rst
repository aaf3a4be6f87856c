.. ======================================================================
.. 2026-12-23_first_signoff.rst : first whole sign-off of btr
.. ======================================================================

==================================
Run 4: first whole sign-off of btr
==================================

1 Run
=====

The RTL of commit 5a8a5cf was synthesized with the 6.5 ns target of commit
1c5a6f9 (45,867 cells) and laid out by the flow of commit 7fd34c5 to GDS in
about two minutes on six threads. The whole sign-off, both modes at the slow,
typical and fast corners, took 29 minutes, 25 of them in DRC. Its verdict was
SIGNOFF FAIL, with 23 checks passed.

2 Report
========

The lines of the report that failed are quoted below.

.. code-block:: none

   FAIL  bench        14 of 15 items passed, 96 s
           fail run/test=lags,seed=9: BENCH FAIL ... lags: 7 placed bursts checked,
           largest epoch error 3/64
   ERROR mutants      ... does not pass on the RTL as Yosys reads it
   ERROR coverage     ... run test=lags,seed=9 of btr_tb does not pass
   FAIL  crossings    3 of 4 items passed, 121 s
           fail unlisted/func: 2034 crossings with no [[crossing]] entry:
           u_regs.cfg_request (cfg_clk) to u_regs.u_request_sync.meta (core_clk), ...
   FAIL  slack        36 of 39 items passed, 137 s
           fail output_setup/shift/slow_1p08V_125C: -11.174 ns (at least 0),
           core_rst_n to chn_ready; 1 of 78 endpoints miss
   FAIL  gatesim      16 of 22 items passed, 329 s
           fail synth/test=collide,seed=3: fails from seed1, seed2, seed3, ones:
           MISMATCH TDATA expected 00000000, seen 00005e89
   ERROR record       runs/signoff.csv has no row for btr

Every check of layout, decks and timing in func mode passed: placement,
grid, antenna, routing, DRC, LVS, IR drop, power, parasitics, electrical,
clocks, corners, sdc, constrained and exceptions, and equivalence with the
synthesized netlist and the RTL.

3 Diagnosis and fixes
=====================

The failures are listed below with their cause and the fix that followed.

==============  ==========================================================  ===============================================
Check           Cause                                                       Fix
==============  ==========================================================  ===============================================
slack (shift)   ``chn_ready`` was the core reset itself, and in shift mode  ``chn_ready`` is a register that rises on the
                the reset port reached the output through the bypass        first edge after reset (commit 6f59291)
crossings       the register port's request, acknowledge and held data      three ``[[crossing]]`` entries with reasons
                were not listed                                             (commit 6f59291)
bench           a short window completing while a long burst is             RTL fault in the burst core, mended separately
                correlated gives the long burst the short burst's result
gatesim         the bench read table words that it never wrote and          bench to judge only defined contents
                expected 0; SRAM contents are undefined at power-up
mutants,        blocked by the bench failure                                rerun once the bench passes
coverage
record          no recorded figures yet                                     first run that passes records them
==============  ==========================================================  ===============================================

4 Figures
=========

The main figures of the run are listed below.

===============================  ==================
Figure                           Value
===============================  ==================
Setup slack, func, slow          +1.272 ns
Setup slack, func, typical       +2.511 ns
Setup slack, func, fast          +3.229 ns
Hold slack, func and shift       +0.028 ns (fast)
Cells (placed, without fill)     54,560
Cell area                        954,374 um2
Core                             2,137.44 x 1,428.84 um
utilisation_pct (sign-off)       52.1 %
Clock latency, skew              2.130 ns, 0.300 ns (slow)
Clock slew at registers          106 ps (typical)
Power, workload                  53.0 mW
Static IR drop                   0.06 %
DRC markers, router violations   0, 0
Burst cycles, workload           384
===============================  ==================

The IR figure feeds each rail over all its TopMetal1 pins, as the chip's
grid does at its straps. The SRAM macros are black boxes for DRC and LVS.
Density rules were not checked.
