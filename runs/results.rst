.. ======================================================================
.. results.rst : measured results of the layouts of the mended RTL, run 39
.. ======================================================================

==================================================================
Oujda-BTR measured results of the mended RTL's layouts, run 39
==================================================================

1 Scope
=======

This document gives the measured results of the layouts of the mended RTL,
signed off in run 39 at commit 18993f0. They are release 1.5, whose
release bars passed on all six levels in run 40 (Release 1.5: runs 39 and
40).

Commit 278b08f mended two faults of the ingest unit. A buffer abandoned on
one beat is now offered to a window on the next beat, and a beat with both
``chn_sob`` and ``chn_eob`` restarts its tracker and then stops it. The
mend lies in the RTL that every level shares, so every level was laid out
again. ``btr`` was built by a new run of the flow, ``btr_eco`` by the
kit-update ECO on it, ``btr_150`` and ``btr_lp`` by new runs, ``btr_fe`` by
the functional ECO on the new ``btr_eco``, and ``btr_mo`` by the
metal-only ECO on the new ``btr_fe``. Since commit 5c2454a ``btr`` takes
every signal pin from the released abstract, and the outline, keep-out and
SRAM places are unchanged. Run 35, a first layout of ``btr`` whose pins
had moved, was replaced and gives no figure here.

Run 39 was one ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12``
from a clean worktree of 18993f0. It began at 09:33:13 UTC, ended with
exit code 0 and gave SIGNOFF PASS on all six levels with every project
check passing. It rebuilt the layouts of run 36 (``btr``, ``btr_eco``,
``btr_150``, ``btr_fe`` and ``btr_mo``) and run 38 (``btr_lp``, with the
clock tree of commit 404b8f5) byte for byte, and each sign-off figure
equals that of run 37 or run 38 but the simulation's run time. Sign-off
means the installed ``signoff`` command, and the other figures come from
the project's own checks, run in the same call. Figures that name run 36,
37 or 38 were measured on the same layouts, and those that only the flow
gives, such as the ECO change lists, the spare cells and the paths
through the metal-only change, are read from those runs' builds.

2 Targets and results
=====================

The targets of the specification are listed below against the measured
results of each level.

.. list-table::
   :header-rows: 1
   :widths: 14 13 9 9 9 9 9 9 19

   * - Target
     - Specification
     - Frozen, ``btr``
     - ECO, ``btr_eco``
     - Grade, ``btr_150``
     - Power derivative, ``btr_lp``
     - Functional ECO, ``btr_fe``
     - Metal-only ECO, ``btr_mo``
     - Measured by
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - sign-off
   * - core_clk period, func
     - 8.70 ns; grade 6.666 ns
     - 8.70 ns
     - 8.70 ns
     - 6.666 ns
     - 8.70 ns
     - 8.70 ns
     - 8.70 ns
     - sign-off
   * - core_clk setup, slow, 0.26 ns uncertainty, 5 % OCV
     - slack >= 0
     - +1.896 ns
     - +1.855 ns
     - +0.378 ns
     - +1.930 ns
     - +1.568 ns
     - +1.564 ns
     - sign-off
   * - Setup, every mode and corner
     - slack >= 0
     - +1.896 ns (func, slow)
     - +1.855 ns (func, slow)
     - +0.378 ns (func, slow)
     - +1.930 ns (func, slow)
     - +0.843 ns (shift, slow, from ``core_rst_n``)
     - +0.845 ns (shift, slow, from ``core_rst_n``)
     - sign-off
   * - Hold, 50 ps uncertainty, fast
     - slack >= 0
     - +0.057 ns
     - +0.091 ns
     - +0.032 ns
     - +0.062 ns
     - +0.091 ns
     - +0.091 ns
     - sign-off
   * - Port budgets (3.5, 4.3, 3.9, 11 ns)
     - as specified
     - met
     - met
     - met
     - met
     - met
     - met
     - sign-off
   * - Crossings and reset ports, bound
     - one core_clk period
     - 8.70 ns, met
     - 8.70 ns, met
     - 6.666 ns, met (shift +1.208 ns)
     - 8.70 ns, met
     - 8.70 ns, met (shift +0.843 ns)
     - 8.70 ns, met (shift +0.845 ns)
     - sign-off
   * - Burst rate, sustained workload
     - <= 384 cycles a burst
     - 384
     - 384
     - 384 (390,600 bursts/s)
     - 384
     - 384
     - 384
     - bench, ``FIGURE burst_cycles``
   * - Broadcast latency
     - <= 4 cycles
     - 4, asserted every cycle
     - 4
     - 4
     - 4
     - 4
     - 4
     - RTL assertions in the bench
   * - Ingest cases ``abandon_free`` and ``single_beat_frame``
     - pass on every level
     - passed
     - passed
     - passed
     - passed on the RTL, run 37
     - passed
     - passed
     - further runs of sign-off's bench, ``make check-ingest-cases``
   * - Ports cycle for cycle as the base
     - ``btr_lp``: every output, every cycle, as ``btr_eco``; ``btr_fe``:
       all but ``reg_rdata`` in the acknowledge of a read of 0x0E;
       ``btr_mo``: as ``btr_fe`` but for the allowances at 0x03 and 0x0D
     - \-
     - \-
     - \-
     - 34 runs equal in every output and cycle, run 37 (RTL)
     - 34 runs equal outside the allowance, 54,830 allowed samples
     - 34 runs equal outside the allowances, 48,743 allowed samples
     - ``make check-lockstep``, ``check-lockstep-fe``,
       ``check-lockstep-mo``
   * - Power, workload, typical
     - ``btr_lp``: <= 46.0 mW
     - 54.5 mW
     - 55.2 mW
     - 71.2 mW
     - 38.5 mW
     - 55.5 mW
     - 55.4 mW
     - sign-off
   * - Mean core_clk insertion delay, slow / fast
     - ``btr_lp``, ``btr_fe``: within 0.1 ns of ``btr_eco``; ``btr_mo``:
       within 0.1 ns of ``btr_fe``
     - 2.178 / 0.917 ns
     - 2.223 / 0.932 ns
     - 2.593 / 1.098 ns
     - 2.244 / 0.953 ns
     - 2.225 / 0.933 ns
     - 2.225 / 0.933 ns
     - sign-off ``clocks``
   * - Die area, frozen at RTL freeze
     - 3,153,100 to 3,153,300 um2
     - 3,153,228 um2
     - 3,153,228 um2
     - 3,153,228 um2
     - 3,153,228 um2
     - 3,153,228 um2
     - 3,153,228 um2
     - sign-off goal ``die_area_um2``
   * - Start utilization, at the floorplan
     - 52 %
     - 51.94 % (plan's definition), within 0.5 points
     - unchanged outline
     - 52.58 %, held to its own 52.43 % within 0.5 points
     - 50.65 %
     - unchanged outline
     - unchanged outline
     - ``scripts/check_floorplan.tcl``
   * - Utilization, at sign-off
     - \-
     - 51.9 % (``utilisation_pct``)
     - 51.9 %
     - 52.8 %
     - 51.2 %
     - 52.3 %
     - 52.3 %
     - sign-off
   * - Footprint of release 1.0
     - unchanged
     - signal pins from the released abstract, 203 of 203 pin shapes
       equal to release 1.4's
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - sign-off ``frozen``, ``scripts/check_footprint.py``, abstract
       compared pin by pin
   * - Static IR drop per rail
     - <= 3 %
     - 0.060 %
     - 0.063 %
     - 0.085 %
     - 0.049 %
     - 0.063 %
     - 0.063 %
     - sign-off
   * - Hold buffers
     - < 8 % of cell area
     - 0.002 %
     - 0.091 %
     - 0.075 %
     - 0.246 %
     - 0.090 %
     - 0.090 %
     - ``scripts/hold_buffers.py``
   * - Instances changed by the ECO
     - ``btr_eco``: <= 12 %; ``btr_fe``: <= 2 % of ``btr_eco``'s
       instances; ``btr_mo``: none
     - \-
     - 0.31 % (169 of 54,183: 96 added, 73 resized, none moved)
     - \-
     - \-
     - 0.57 % (309 of 54,279 added, none removed, resized or moved)
     - none (0 added, removed, resized or moved), 24 nets rerouted by
       sign-off's count
     - ``scripts/eco_changes.py``, ``make check-changes-fe``, sign-off
       ``frozen``
   * - Spare cells
     - ``btr_fe``: about 1 %, on a grid of about 250 um; ``btr_mo``:
       spare cells only
     - \-
     - \-
     - \-
     - \-
     - 609 (1.12 %) in 29 clusters, 250 um grid
     - 7 of the 464 spare logic cells, 21 nets changed
     - ``make check-changes-fe``, ``mo_spares_used.txt``, ``mo_nets.txt``
   * - Mask layers changed
     - ``btr_mo``: metal only
     - \-
     - \-
     - \-
     - \-
     - \-
     - Metal1 to Metal5 and Via1 to Via4, 9 of 35 GDS layers
     - ``scripts/mask_layers.py``
   * - Cells and clock tree of the base
     - ``btr_fe``: every cell of ``btr_eco`` in place, its tree kept;
       ``btr_mo``: every cell of ``btr_fe`` in place
     - \-
     - \-
     - \-
     - \-
     - kept, with 67 clock-tree changes on the new leaves, registers and spares
       excepted by name
     - kept, base layers and clock tree with 0 changes
     - sign-off ``frozen``
   * - Banned cells
     - 0 after the kit update
     - 73
     - 0
     - 0
     - 0
     - 0
     - 0
     - ``scripts/eco_changes.py``, ``scripts/check_cells.py``
   * - Macros, pins, outline after the ECO
     - unmoved
     - \-
     - unmoved
     - unmoved
     - unmoved
     - unmoved
     - unmoved
     - sign-off ``frozen``, ``scripts/eco_changes.py``
   * - DRC, LVS
     - clean
     - clean
     - clean
     - clean
     - clean
     - clean
     - clean
     - sign-off
   * - Cells after synthesis
     - ceiling 93,000
     - 46,172
     - 46,172
     - 47,291
     - 40,952
     - 46,563
     - 47,159
     - sign-off ``size``

Sign-off of ``btr`` passed 30 checks, with ``frozen``, ``levels``,
``faults`` and ``record`` not applicable, and that of ``btr_eco``,
``btr_150``, ``btr_fe`` and ``btr_mo`` passed 31 checks each. The
``frozen`` checks of ``btr_eco`` and ``btr_150`` found no change of ports,
pins, pin order or outline against run 37's ``btr``, and none of logic in
``btr_eco``. The ``frozen`` check of ``btr_fe`` against run 37's
``btr_eco`` found no change of ports, pins, pin order, outline, placement
or clock tree outside the new leaf buffers, registers and spare cells that
it names. That of ``btr_mo``
against run 37's ``btr_fe`` found no change of base layers, ports, pins,
pin order, outline, clock tree, TopMetal1 or TopVia1, no cell added,
removed, resized or moved, and 24 nets rerouted. The footprint check
found the 201 signal pins, nine SRAMs, keep-out and supply pins of
``btr_150`` and ``btr_fe`` at their released places. On ``btr`` and
``btr_eco`` the worst setup slack lies in ``func`` at the slow corner, on
the path from ``dmd_ready`` into the resampler. Their ``shift`` setup
figures at slow are +2.073 ns and +1.922 ns, against +0.374 ns and
+0.160 ns in release 1.4. The worst path of ``btr_150`` runs from the
ingest unit's SRAM output into its capture register. That of ``btr_fe``
and ``btr_mo`` ends at the register read data (Section 4.1).

In run 37 sign-off passed ``btr_lp`` with 31 checks, but the project's
clock check of that layout failed. Its core_clk skew at slow was 0.331 ns
against ``btr_eco``'s 0.133 ns, 0.198 ns over the bound of 0.10 ns, its
mean SRAM clock advance 0.181 ns short of ``btr_eco``'s, and three SRAM
clock pins 1.037 to 1.041 ns ahead, under the window of 1.05 ns. Its SRAM
enable check failed as well, since the script ran the ingest cases on a
bench top that lacks them, and commit acf4c96 leaves those runs out and
prints them. Commit 404b8f5 gives the register tree of ``btr_lp`` the
released tree options in place of buf_4 leaves and pads its root to
2.60 ns. At the flow's extraction the new layout gives 0.203 ns of skew,
+0.030 ns of insertion delay and a mean SRAM advance 0.074 ns short of
``btr_eco``'s, with every SRAM inside its window, and 49,320 cells. In runs 38
and 39 it drew 38.49 mW on the workload against the target of 46.0 mW,
where run 37's layout drew 37.75 mW, and the project's clock check of run
39 passed at 0.203 ns of skew, +0.070 ns on ``btr_eco``'s.

The two ingest cases ran as further runs of the bench in sign-off's
``coverage`` and ``mutants`` checks and passed there. ``make
check-ingest-cases`` runs them on the RTL of every level after the last
sign-off. In run 39 it passed 48 runs of the two cases on the six levels,
and its 32 runs with a fault put back failed as they must. Cells after
synthesis leave out the nine SRAMs.

Since release 1.5 the lock-step checks of ``btr_lp``, ``btr_fe`` and
``btr_mo`` run the two cases as well, at seed 1 in two and four states, and
the SRAM enable check of ``btr_lp`` runs them at the seeds of sign-off's
extra bench. Run on the work build, whose RTL and benches equal run 39's,
the three lock-step checks passed 38 runs each and the SRAM enable check
17 runs, with every SRAM count of ``btr_lp`` equal to the released RTL's.
Their bad inputs failed as they must, among them a cases copy without the
ingest cases, on which the SRAM enable check failed both ingest runs.

3 Layouts
=========

The layouts are pictured in the files below, which stand beside this
document. They were drawn from the work build of run 36, and that of
``btr_lp`` from run 39. Run 39 rebuilt every layout byte for byte.

=========================  ==============================================================
Picture                    Content
=========================  ==============================================================
``btr_layout.png``         layout of ``btr``
``btr_150_layout.png``     layout of ``btr_150``
``btr_lp_layout.png``      layout of ``btr_lp``
``btr_fe_layout.png``      layout of ``btr_fe``
``btr_fe_change.png``      only the cells that the functional ECO added: its change beside
                           the register port, the miss event at the resampler, and the
                           spare clusters on a 250 um grid
``btr_mo_layout.png``      layout of ``btr_mo``
``btr_mo_change.png``      the wires of the nets that the metal-only ECO changed, with the
                           spares used and the registers they serve
=========================  ==============================================================

.. figure:: btr_fe_change.png
   :width: 60 %

   Cells added by the functional ECO ``btr_fe``

4 Open items and checks not run
===============================

4.1 Open items
--------------

The items below are open on the layouts of run 39.

* At the release bars (``signoff run --release``, run 40) the further
  bench runs, the two ingest cases among them, do not count. They ran and
  passed in run 39.
* The worst ``func`` setup path of ``btr_fe`` runs from the request
  synchronizer ``u_regs.u_request_sync.q`` to the read data register
  ``u_regs.core_rdata[9]``, whose input the functional ECO joins to the
  ``MISSES`` read data. It closes at +1.568 ns at slow, against +1.855 ns
  for the worst path of ``btr_eco``. The path from the resampler's
  descriptor register to a ``MISSES`` count, the worst of release 1.4 at
  +0.684 ns, closes at +2.055 ns. The lowest slack of every mode is
  +0.843 ns in ``shift``, on the path from ``core_rst_n`` to the reset pin
  of ``u_regs.misses[27]``, which is bound to one core_clk period.
* The cut of ``REV`` in ``btr_mo`` still loads ``btr_fe``'s address
  decode. Its read decode joins ``hold_addr[0]`` (``net3989``),
  ``hold_addr[1]``, ``net6470`` and two decode nets of ``btr_fe``
  (``fe__003031_`` and ``fe__004303_``) on five spares of cluster 7, and
  each of the two decode nets gains one load. At the flow's extraction
  their paths to the ``MISSES`` counts fall from +2.652 to +2.379 ns
  (``u_regs.misses[27]``) and from +2.628 to +2.288 ns
  (``u_regs.misses[5]``). In sign-off of run 37 the path from
  ``hold_addr`` to the ``MISSES`` counts, the worst setup path of
  ``btr_mo`` in release 1.4 at +0.401 ns, closes at +2.102 ns against
  +2.116 ns in ``btr_fe``. The read data of bit 0, which the cut drives,
  falls from +2.051 to +1.659 ns. The worst ``func`` setup path of
  ``btr_mo`` is that of ``btr_fe`` into ``u_regs.core_rdata[9]``, at
  +1.564 ns. The mapping, netlist and DEF of run 37 equal run 36's by
  sha256.
* Sign-off's mutant draw on ``btr_fe`` in run 37 took none of its mutants
  from the lines that the functional ECO adds, as in release 1.4. Its six
  survivors are the six cases of ``make check-mutant-proofs-fe``, which
  proved all six on ``btr_fe``'s RTL in run 37. The draw on ``btr_mo``
  took one mutant from its new logic, the miss term of the ``BURSTS``
  count enable inverted, and the bench run ``uwlen`` caught it. Its six
  survivors are those of ``btr_fe``, and ``make check-mutant-proofs-mo``
  proved all six on ``btr_mo``'s RTL in run 37.
* In ``btr_lp``, ``scan_en`` is the test enable of every clock gate. With
  ``scan_en`` at 1 outside shift, a register whose hold multiplexer a gate
  replaced loads in every cycle, where ``btr_eco`` holds it. The
  specification holds ``scan_en`` at 0 in functional operation, and so
  does the lock-step check (Oujda-BTR integration notes, Section 12.1).
* The correlator and peak unit are larger than planned. ``btr`` has
  46,172 cells after synthesis against the planned 31,000, within the
  sign-off ceiling (Oujda-BTR burst timing estimator, Section 2).

4.2 Checks not run or run in part
---------------------------------

The checks below were not run on the layouts of run 39, or ran only in
part. The full list for the chip is in the integration notes (Oujda-BTR
integration notes, Section 15).

* In run 39 the lock-step checks ran the twelve bench runs and the
  rewrite run without the two ingest cases, and the SRAM enable check of
  ``btr_lp`` left them out. Both take them since release 1.5 (Section
  2), and have not run in a whole ``make signoff`` since.
* ``--record`` wrote run 39's figures to ``runs/signoff.csv`` in the run's
  own worktree, equal to the committed file.
* Sign-off's lock check applies only to a checkout that stands beside the
  lock. Run 39's worktree stood there, and its lock check passed.
* The directed run ``rewrite`` and the two ingest cases are further runs of
  the bench, because the bench holds twelve runs at most. Sign-off runs
  them in its ``coverage`` and ``mutants`` checks, and the coverage and
  mutant figures count the design's own bench alone.
* The rtl check rests 230 of 23,634 compare points of the peak unit's
  partial products on 20,000 random cycles in ``btr``.
* Density rules were not checked, and the SRAM macros are black boxes for
  DRC and LVS. The DRC of ``btr`` ran all 862 rules of the kit's deck.
* Sign-off's timing leaves out the reset clear arcs. The project's path
  script ``scripts/sram_paths.tcl`` times them into the SRAM pins.
* In the ``shift`` views, ``scan_en`` and ``scan_mode`` are constant by
  case analysis, so no view times their switching. The ``shift`` views are
  not compared with flat timing (Oujda-BTR integration notes, Section 6.5).
* No dynamic drop was analysed, with or without the decap cells.
