.. ======================================================================
.. results.rst : measured results of release 1.4
.. ======================================================================

==============================================
Oujda-BTR measured results of release 1.4
==============================================

1 Release
=========

Release 1.4 is commit b9ddbfd. It holds six levels of the block, all
signed off: the frozen ``btr``, ``btr_eco`` after the kit update, the
150 MHz speed grade ``btr_150``, the power derivative ``btr_lp``, the
functional ECO ``btr_fe`` and the metal-only ECO ``btr_mo``. Run 33, one
``make signoff`` from a clean checkout of b9ddbfd, built and signed off all
six levels, and ``make compare-build`` found the netlists, DEFs and GDS of
the five levels of release 1.3 equal to those of run 28 (Release 1.4: run
33, Sections 2 and 3). The figures of those five levels in Section 2 are
therefore run 28's, and those of ``btr_mo`` are listed in the README and in
the record of run 33, Section 2.

Sign-off means the installed ``signoff`` command. The other figures come
from the project's own scripts, run in the same call.

2 Targets and results
=====================

The targets of the specification are listed below against the measured
results of each level.

.. list-table::
   :header-rows: 1
   :widths: 16 14 11 11 11 11 11 15

   * - Target
     - Specification
     - Frozen, ``btr``
     - ECO, ``btr_eco``
     - Grade, ``btr_150``
     - Power derivative, ``btr_lp``
     - Functional ECO, ``btr_fe``
     - Measured by
   * - Sign-off verdict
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
     - sign-off
   * - core_clk setup, slow, 0.26 ns uncertainty, 5 % OCV
     - slack >= 0
     - +1.628 ns
     - +1.558 ns
     - +0.371 ns
     - +1.689 ns
     - +0.684 ns
     - sign-off
   * - Setup, every mode and corner
     - slack >= 0
     - +0.374 ns (shift, slow)
     - +0.160 ns (shift, slow)
     - +0.371 ns (func, slow)
     - +1.689 ns (func, slow)
     - +0.158 ns (shift, slow)
     - sign-off
   * - Hold, 50 ps uncertainty, fast
     - slack >= 0
     - +0.042 ns
     - +0.094 ns
     - +0.066 ns
     - +0.054 ns
     - +0.094 ns
     - sign-off
   * - Port budgets (3.5, 4.3, 3.9, 11 ns)
     - as specified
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
     - 6.666 ns, met (shift +1.272 ns)
     - 8.70 ns, met
     - 8.70 ns, met
     - sign-off
   * - Burst rate, sustained workload
     - <= 384 cycles a burst
     - 384
     - 384
     - 384 (390,600 bursts/s)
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
     - RTL assertions in the bench
   * - Ports cycle for cycle as ``btr_eco``
     - ``btr_lp``: every output, every cycle; ``btr_fe``: all but
       ``reg_rdata`` in the acknowledge of a read of 0x0E
     - \-
     - \-
     - \-
     - 34 of 34 runs equal, no difference allowed
     - 34 of 34 runs equal outside that allowance
     - ``make check-lockstep``, ``make check-lockstep-fe``
   * - Power, workload, typical
     - ``btr_lp``: <= 46.0 mW
     - 53.8 mW
     - 54.5 mW
     - 70.8 mW
     - 37.8 mW
     - 54.8 mW
     - sign-off
   * - Mean core_clk insertion delay
     - ``btr_lp``, ``btr_fe``: within 0.1 ns of ``btr_eco``
     - 2.111 / 0.890 ns (slow / fast)
     - 2.159 / 0.907 ns
     - 2.618 / 1.112 ns
     - 2.225 / 0.933 ns (+0.066 / +0.026)
     - 2.160 / 0.907 ns (+0.001 / 0.000)
     - sign-off ``clocks``
   * - Die area, frozen at RTL freeze
     - 3,153,100 to 3,153,300 um2
     - 3,153,228 um2
     - 3,153,228 um2
     - 3,153,228 um2
     - 3,153,228 um2
     - 3,153,228 um2
     - sign-off goal ``die_area_um2``
   * - Start utilization, at the floorplan
     - 52 %
     - 52.00 % (plan's definition)
     - unchanged outline
     - 52.43 %, held to its own figure
     - 50.66 %, held to its own figure
     - unchanged outline
     - ``scripts/check_floorplan.tcl``
   * - Utilization, at sign-off
     - \-
     - 51.8 % (``utilisation_pct``)
     - 51.9 %
     - 52.7 %
     - 51.2 %
     - 52.3 %
     - sign-off
   * - Footprint of release 1.0
     - unchanged
     - \-
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - sign-off ``frozen``, ``scripts/check_footprint.py``
   * - Static IR drop per rail
     - <= 3 %
     - 0.064 %
     - 0.066 %
     - 0.104 %
     - 0.060 %
     - 0.066 %
     - sign-off
   * - Hold buffers
     - < 8 % of cell area
     - 0.039 %
     - 0.180 %
     - 0.086 %
     - 0.247 %
     - 0.177 %
     - ``scripts/hold_buffers.py``
   * - Instances changed by the ECO
     - <= 12 %; ``btr_fe``: <= 2 % of ``btr_eco``'s 54,317
     - \-
     - 0.46 % (251 of 54,167: 150 added, 101 resized, 3 of them also moved)
     - \-
     - \-
     - 0.57 % (311 of 54,317 added, none removed, resized or moved)
     - ``scripts/eco_changes.py``, ``make check-changes-fe``
   * - Spare cells
     - ``btr_fe``: about 1 %, on a grid of about 250 um
     - \-
     - \-
     - \-
     - \-
     - 609 (1.12 %) in 29 clusters, 250 um grid
     - ``make check-changes-fe``
   * - Cells and clock tree of ``btr_eco``
     - ``btr_fe``: every released cell in place, released tree kept
     - \-
     - \-
     - \-
     - \-
     - kept, 5 new leaf buffers for the new flops
     - sign-off ``frozen``
   * - Banned cells
     - 0 after the kit update
     - 101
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
     - sign-off ``frozen``, ``scripts/eco_changes.py``
   * - DRC, LVS
     - clean
     - clean
     - clean
     - clean
     - clean
     - clean
     - sign-off
   * - Cells after synthesis
     - ceiling 93,000
     - 46,298
     - 46,298
     - 46,945
     - 40,937
     - 46,939
     - sign-off ``size``

3 Layouts
=========

The layouts are pictured in the files below, which stand beside this
document.

=======================  ==============================================================
Picture                  Content
=======================  ==============================================================
``btr_layout.png``       layout of ``btr``
``btr_150_layout.png``   layout of ``btr_150``
``btr_lp_layout.png``    layout of ``btr_lp``
``btr_fe_layout.png``    layout of ``btr_fe``
``btr_fe_change.png``    only the cells that the functional ECO added: its change beside
                         the register port, the miss event at the resampler, and the
                         spare clusters on a 250 um grid
=======================  ==============================================================

.. figure:: btr_fe_change.png
   :width: 60 %

   Cells added by the functional ECO ``btr_fe``

4 Open items and checks not run
===============================

4.1 Open items
--------------

The items below stay open in release 1.4.

* The cut of ``REV`` in ``btr_mo`` loads a net of the ``MISSES`` write
  decode with a wire to its NAND2 spare, 170 um from the net's drive-1
  driver. The path from ``hold_addr`` to the ``MISSES`` counts becomes the
  worst setup path of the block, +0.401 ns against ``btr_fe``'s worst of
  +0.684 ns (Metal-only ECO btr_mo, first layouts, Section 2).
* Sign-off's mutant draw on ``btr_mo`` took none of its mutants from the
  change. Fourteen hand mutants of it each failed the patched bench, and
  the six survivors, all in released logic, are proved on ``btr_mo``'s RTL
  by ``make check-mutant-proofs-mo`` (Metal-only ECO btr_mo, first
  layouts, Section 4).
* The worst ``func`` setup path of ``btr_fe`` runs from the resampler's
  descriptor register across the block to a ``MISSES`` count. Its slack is
  +0.684 ns, against +1.558 ns in ``btr_eco`` (Oujda-BTR integration notes,
  Section 13.5).
* Sign-off's mutant draw on ``btr_fe`` took none of its mutants from the
  new logic. Thirteen hand mutants of that logic each failed the patched
  bench, and the six survivors, all in released logic, are proved on
  ``btr_fe``'s RTL (Release 1.3: runs 28 and 29, Section 5).
* On run 20's layout of ``btr_lp`` the project's clock check failed on
  skew, 0.309 ns at slow against 0.187 ns in ``btr_eco``. On run 23's
  layout it passed with 0.259 ns. The lane registers behind two gates in
  series keep the skew 0.07 ns above that of ``btr_eco`` (Oujda-BTR
  integration notes, Section 12.4).
* In ``btr_lp``, ``scan_en`` is the test enable of every clock gate. With
  ``scan_en`` at 1 outside shift, a register whose hold multiplexer a gate
  replaced loads in every cycle, where ``btr_eco`` holds it. The
  specification holds ``scan_en`` at 0 in functional operation, and so
  does the lock-step check (Oujda-BTR integration notes, Section 12.1).
* The correlator and peak unit are larger than planned. The block has
  46,298 cells after synthesis (46,945 in the grade) against the planned
  31,000, within the sign-off ceiling (Oujda-BTR burst timing estimator,
  Section 2).

4.2 Checks not run or run in part
---------------------------------

The checks below were not run on release 1.4, or ran only in part. The
full list for the chip is in the integration notes (Oujda-BTR integration
notes, Section 15, Checks not run).

* Sign-off's lock check applies only to a checkout that stands beside the
  lock. Runs 25 and 28 stood there, and a clone elsewhere reports the check
  as not applicable.
* The directed run ``rewrite`` is an extra run of the bench, because the
  bench holds twelve runs at most. Sign-off runs it in its mutants and
  coverage checks, which do not count it at a release.
* A release of over 10,000 cells leaves out the kit's extra DRC rules.
  Run 28 ran all 862 rules on every level, clean, and run 29 ran the deck
  without them (Release 1.3: runs 28 and 29, Sections 2 and 4).
* The rtl check rests 220 to 228 of 23,634 compare points of the peak
  unit's partial products on 20,000 random cycles (209 of 23,694 in
  ``btr_lp``).
* Density rules were not checked, and the SRAM macros are black boxes for
  DRC and LVS.
* Sign-off's timing leaves out the reset clear arcs. The project's path
  script ``scripts/sram_paths.tcl`` times them into the SRAM pins on all
  five databases.
* In the ``shift`` views, ``scan_en`` and ``scan_mode`` are constant by
  case analysis, so no view times their switching. The ``shift`` views are
  not compared with flat timing (Oujda-BTR integration notes, Section 6.5).
* No dynamic drop was analysed, with or without the decap cells.
