.. ======================================================================
.. 2026-12-24_lp_layout.rst : first layouts and power of btr_lp
.. ======================================================================

==========================================
Power derivative btr_lp, first layouts
==========================================

1 Run
=====

Run 20 built the power derivative ``btr_lp`` from commit e9e4551 with
``make final`` and ``make lp-views`` (eight flow threads) and ran sign-off's
checks that bear on the measures, with their own output folder:

::

   signoff run signoff/btr_lp.toml --only power,routing,frozen,rebuilt,lvs,clocks,slack \
       -j 12 --out build/btr_lp/so_pre

Every check run passed, in 8 minutes:

::

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  slack        39 of 39 items passed, 92 s
   PASS  clocks       16 of 16 items passed, 195 s
   PASS  frozen       4 of 4 items passed, 199 s
   PASS  power        4 of 4 items passed, 340 s
   PASS  routing      6 of 6 items passed, 402 s
   PASS  lvs          12 of 12 items passed, 477 s
   figures: wire_length_um=3.2324e+06 power_mw=38.067 period_ns=8.7 setup_slack_ns=1.4396 hold_slack_ns=0.062302

The patched RTL passed ``make check-lockstep`` (34 of 34 runs, no
difference) before the layout was built. A layout of an earlier state of
the patches, without the scheduler's and the resampler's last gates,
read 38.06 mW.

2 Measures
==========

The clock-tree measure was judged by a second layout of the same commit
whose register tree keeps the released leaf buffers (the
``-sink_clustering_buffer sg13g2_buf_4`` option taken out of
``flow/cts.tcl`` in a scratch copy, not committed), with two flow threads
and ``--only power``. The figures are listed below in mW.

==================  =========  ========================  =====================
Class               btr_eco    btr_lp, released leaves   btr_lp, buf_4 leaves
==================  =========  ========================  =====================
Sequential          30.065     18.851                    18.842
Clock network       14.776     9.698                     9.178
Combinational       7.221      7.412                     7.615
SRAM                2.433      2.432                     2.432
Total               54.494     38.393                    38.067
==================  =========  ========================  =====================

The gates take 16.10 mW off, and the tree's buf_4 leaves 0.33 mW more. The
power by unit, from ``make power-report-lp`` on the sign-off folder, is
listed below in mW.

===================  ==========  ======  =============  =====  ======  ========
Unit                 Sequential  Clock   Combinational  SRAM   Total   btr_eco
===================  ==========  ======  =============  =====  ======  ========
``u_corr``           9.998       4.229   3.944          0      18.171  21.058
``u_bufbank``        1.475       0.418   1.361          2.429  5.683   6.513
``u_resamp``         3.191       0.810   0.959          0.001  4.962   6.872
``u_peak``           1.666       0.733   0.439          0      2.837   6.160
``u_ingest``         1.854       0.462   0.408          0.001  2.724   3.531
``u_sched``          0.352       0.155   0.078          0      0.585   2.852
``u_regs``           0.194       0.102   0.039          0      0.335   1.423
``u_uw``             0.098       0.162   0.038          0.001  0.299   1.832
clock trunk          0           2.096   0              0      2.096   4.037
other                0.014       0.010   0.350          0      0.374   0.217
total                18.842      9.178   7.615          2.432  38.067  54.494
===================  ==========  ======  =============  =====  ======  ========

The lane accumulators (2,176 flops) now draw 7.0 mW against 8.5 mW, since
their gates open in 44.3 % of the cycles instead of 65.8 %. The units that
waited through table loading (scheduler, unique-word store, register
interface) lost 80 % or more of their power. The buffer bank and ingest
gained least, because their capture and beat registers load in every
cycle.

3 Layout
========

The flow's figures of the final stage are listed below.

===================================  =================
Figure                               Value
===================================  =================
Cells after synthesis                40,946
Cells placed, without fill           50,227
Cell area                            941,285 um2
Clock gates                          215
Decap cells                          7,118
Start utilization                    50.66 %
core_clk setup, slow (flow)          +1.18 ns
core_clk hold, fast (flow)           +0.06 ns
Clock-gate enable setup, slow        +1.75 ns
Mean insertion delay, slow / fast    2.201 / 0.935 ns (flow)
SRAM clock advance, slow             1.130 ns (flow)
===================================  =================

The project's clock report with sign-off's parasitics read the mean
core_clk insertion delay 2.226 ns at slow and 0.950 ns at fast, against
``btr_eco``'s 2.183 and 0.921, and the mean SRAM advance 1.150 and
0.493 ns. It fails on skew at slow, 0.309 ns against 0.187 ns, over its
bound of 0.1 ns. The earliest registers are ungated ones of the resampler
and ingest (2.01 ns), the latest the lane registers behind two gates
(2.32 ns). Setup (+1.44 ns) and hold (+0.062 ns) passed at sign-off, so
the skew is left as a listed miss rather than padded with clock buffers.

4 Not run
=========

This run did not sign off the derivative. Lock, bench, mutants, gate-level
simulation, equivalence, crossings, DRC, antenna, IR drop, corners and the
release bars run in the release build (runs 21 and 22). The variant with
released leaves was judged for power only.
