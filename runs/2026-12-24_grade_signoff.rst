.. ======================================================================
.. 2026-12-24_grade_signoff.rst : run 14, first sign-off of btr_150
.. ======================================================================

=================================================
Run 14: first sign-off of the 150 MHz grade
=================================================

1 Run
=====

Run 14 signed off the layout of run 13 as ``btr_150``, first the timing
groups alone and then every check, both on commit 090e015 with ``-j 6``:

::

   signoff run signoff/btr_150.toml --only slack,electrical,clocks,sdc,constrained,exceptions \
       -j 6 --out build/btr_150/so_timing
   signoff run signoff/btr_150.toml -j 6 --out build/btr_150/so_full -D release=build/flow

The timing groups passed in 2 minutes 41 seconds. The whole run took
30 minutes and failed only on two checks that no layout can pass at that
commit: ``rebuilt``, because the grade's views were not yet committed in
``views/btr_150/``, and ``record``, because ``runs/signoff.csv`` had no row
for ``btr_150``. The views were committed next, and the figures are
recorded by the release run.

2 Results
=========

The closing lines of the whole run were as follows.

::

   ERROR rebuilt      0 of 1 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 224 s
   PASS  equiv        6 of 6 items passed, 228 s
   PASS  lvs          12 of 12 items passed, 606 s
   PASS  slack        39 of 39 items passed, 648 s
   PASS  bench        16 of 16 items passed, 935 s
   PASS  power        4 of 4 items passed, 950 s
   PASS  ir           2 of 2 items passed, 1384 s
   PASS  gatesim      24 of 24 items passed, 1581 s
   PASS  mutants      2 of 2 items passed, 1762 s
   PASS  drc          3 of 3 items passed, 1804 s
   PASS  goals        3 of 3 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   figures: bench_burst_cycles=384 synth_cells=46945 ... power_mw=69.853 period_ns=6.666
            setup_slack_ns=0.38735 hold_slack_ns=0.035366 ... max_delays_ns=6.666
   SIGNOFF FAIL btr_150 (not signed off): 30 passed; failed: rebuilt, record

The main figures are listed below by mode and corner.

===========================  ========  ========
Slack (ns)                   func      shift
===========================  ========  ========
Setup, slow                  +0.387    +1.261
Setup, typical               +1.260    +3.286
Setup, fast                  +1.564    +4.386
Hold, slow                   +0.227    +0.227
Hold, fast                   +0.035    +0.035
===========================  ========  ========

The worst setup path is the time plan SRAM read into the ingest capture
register (``u_ingest.capture_data[7]``), and the worst hold path is
``scan_in[4]`` into a peak unit register at the fast corner. In ``shift``
the worst path is the reset bound from ``core_rst_n`` to a lane register,
+1.261 ns; sign-off's mean clock arrival at the slow corner is 2.61 ns,
0.5 ns less than the flow's estimate, so the bound reads better here than
in run 13. The frozen check found no change of ports, pin shapes, pin order
or outline against release 1.0's layout. Power on the workload is 69.85 mW,
with a static drop of 0.086 % on VDD and 0.079 % on VSS. The bench passed
all 16 items at 6.666 ns with 384 cycles a burst, coverage was 100 % of
lines and 99.77 % of branches, and the mutants reached 93.3 % and 80 %, as
for the frozen level, whose RTL this is.

3 Path classes
==============

The classes of the plan were read by hand with the timer on the netlist
and slow-corner parasitics of the timing run, against
``constraints/btr_func.sdc`` at ``BTR_LEVEL`` = btr_150. The figures are
listed below against the projection from release 1.0.

=====================================  ============  ==========
Class (slow corner)                    Projected     Run 14
=====================================  ============  ==========
Lane accumulators                      about -0.50   +0.845
Resampler FIFO count                   about -0.45   +0.525
Resampler read slot                    about -0.45   +0.664
Peak unit magnitude (product)          about -0.23   +1.065
Ingest capture data                    about -0.07   +0.353
Buffer read to capture register        about -0.10   +0.542
SRAM input setup                       about +2.1    +1.631
SRAM input hold, slow and fast         -             +0.868, +0.339
Reset ports in ``shift``               about -1.87   +1.261
=====================================  ============  ==========

Every class closed without an RTL change, because synthesis aimed at 5.0 ns,
the SRAM clock runs 1.5 ns early and the reset ports drive balanced trees.
No violation was left for an ECO stage on the routed database.

4 Not run
=========

The project's own checks of the grade ran separately on the same layout
with the parasitics of the timing run (``make own-checks-150``): scan shift
through all nine chains, four-state reset, hold-buffer share (0.083 % of
the cell area), the clock report, the SRAM and reset paths at
6.666 ns, the footprint check and the banned-cell check. All passed but
the clock report, which still held the SRAM advance to the released window
of 1.05 to 1.35 ns. It now takes the planned advance by level, and on the
same files it passed with 1.53 to 1.59 ns at the slow corner against the
grade's window of 1.35 to 1.65 ns (commit 1d74b4f). The
hand-off views and their check were not run here; the release run covers
them.
