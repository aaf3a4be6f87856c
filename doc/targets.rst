.. ======================================================================
.. targets.rst : make targets of the block and its levels
.. ======================================================================

==========================
Oujda-BTR make targets
==========================

1 Test command
==============

``make ci`` is the project's test command, and CI runs it. It checks
``btr``, the grade, the power derivative and both ECOs of ``btr_eco`` up
to the early sign-off, with the steps listed below. The layouts of the
functional and the metal-only ECO are left out, because they need the
routed databases of ``btr_eco`` and ``btr_fe``, which only ``make signoff``
builds.

The steps run in three lanes side by side, each lane one step after
another: ``btr`` with the grade and the power derivative, whose floorplan
checks compare with ``btr``'s netlist and floorplan; the mutant proofs of
``btr`` and the lock-step check of the power derivative; and the two ECOs.
The patched copies of the RTL and the bench can be made by two lanes at
once, since each call patches in a folder of its own and moves a changed
file into place whole. Each lane's output is printed whole when the lane
ends, and ``make ci`` then lists every step with its verdict and seconds,
and fails if any step failed or none ran.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Level
     - Steps of ``make ci``
   * - Frozen, ``btr``
     - the sign-off command's checks of the lock, design, bench, coverage
       and mutants, the flow through global placement with the floorplan
       and scan check, the equivalence check of the placed netlist against
       the RTL, the early sign-off of the placed layout, the own checks'
       bad-input tests, the ingest cases on their bad inputs, and the mutant
       proofs with their bad-input test
   * - Grade, ``btr_150``
     - the bench at 6.666 ns, the flow through global placement with the
       floorplan, footprint and banned-cell checks and their bad inputs,
       the equivalence check and the early sign-off
   * - Power derivative, ``btr_lp``
     - the bench on the patched RTL, the lock-step check with its bad
       input, the flow through global placement with the floorplan,
       footprint and growth checks, the equivalence check of the placed
       netlist and the early sign-off
   * - Functional ECO, ``btr_fe``
     - the patched bench on the patched RTL, the lock-step check with its
       bad inputs, synthesis of the patched RTL with the equivalence check
       of its netlist, the early sign-off of that netlist and the bad
       inputs of its own checks
   * - Metal-only ECO, ``btr_mo``
     - the patched bench on the patched RTL, the lock-step check against
       ``btr_fe``'s RTL with its bad inputs, synthesis of the patched RTL
       with the equivalence check of its netlist, and the early sign-off
       of that netlist

2 Every level
=============

The targets below build, sign off or compare every level at once.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Target
     - Result
   * - ``make signoff``
     - everything from a clean checkout, the ECO, the grade, the power
       derivative, the functional and the metal-only ECO included, then
       the whole sign-off of each level and the own checks
   * - ``make compare-build REFERENCE_BUILD=DIR``
     - the released levels' netlists, DEFs and GDS against another build
   * - ``make ingest-bench``
     - the locked bench copied to ``build/ingest/tb`` with the ingest cases
       of ``tests/ingest`` patched in, for the sign-off runs of ``btr``,
       ``btr_eco``, ``btr_150`` and ``btr_lp``
   * - ``make check-ingest-cases``
     - the cases ``abandon_free`` and ``single_beat_frame`` on every level's
       RTL at four seeds each
   * - ``make check-ingest-cases-fail``
     - each case on the RTL with its fault put back (``tests/cases``), which
       must fail, on the base RTL and the three patched copies

3 Frozen block and kit-update ECO
=================================

The targets of ``btr`` and ``btr_eco`` are listed below.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Target
     - Result
   * - ``make``
     - synthesis, layout to GDS and pictures in ``build/``
   * - ``make handoff``
     - GDS, LEF, Liberty, netlist, SPEF and SDC of the frozen database
       in ``build/handoff/``, after ``make signoff``
   * - ``make eco``
     - the kit-update ECO on the frozen database
   * - ``make handoff-eco``
     - the same views of the ECO database in ``build/eco/handoff/``,
       with the list of changed cells, after the ECO's sign-off
   * - ``make views``
     - copies the LEF, Liberty and change list of both databases into
       ``views/``
   * - ``make check-handoff``
     - the ECO database's views read as the chip reads them
   * - ``make own-checks``, ``make own-checks-eco``
     - scan shift, four-state reset, hold-buffer share, clock report
       and paths of each database
   * - ``make check-lanes``
     - short runs of the RTL at 48 and 96 lanes
   * - ``make check-paths``
     - SRAM pin, broadcast, readout and reset-clear path slack
   * - ``make check-mutant-proofs``
     - proofs that the listed surviving mutants change no output
   * - ``make decap-drc``
     - the kit's DRC on the released layout filled with decap cells in
       four ways (run 19)

4 Speed grade btr_150
=====================

The targets of the speed grade are listed below.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Target
     - Result
   * - ``make grade-final``
     - synthesis and layout of ``btr_150`` to GDS in ``build/btr_150/``
   * - ``make signoff-150``
     - the grade's views, sign-off, own checks and hand-off views
   * - ``make grade-views``, ``make grade-handoff``
     - the grade's committed views in ``views/btr_150/``, and every
       view in ``build/btr_150/handoff/``
   * - ``make check-floorplan-150``, ``make own-checks-150``
     - the grade's floorplan, footprint and growth report, and its own
       checks on the final database

5 Power derivative btr_lp
=========================

The targets of the power derivative are listed below.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Target
     - Result
   * - ``make lp-final``
     - the patched RTL, synthesis and layout of ``btr_lp`` to GDS in
       ``build/btr_lp/``
   * - ``make signoff-lp``
     - the derivative's views, sign-off, own checks, equivalence of its
       placed and final netlists, and hand-off views
   * - ``make lp-views``, ``make lp-handoff``
     - the derivative's committed views in ``views/btr_lp/``, and every
       view in ``build/btr_lp/handoff/``
   * - ``make check-lockstep``, ``make check-lockstep-fail``
     - released and patched RTL side by side on every bench run, the two
       ingest cases and random stimulus, and its bad input
   * - ``make power-report``, ``make power-report-lp``
     - power by unit and class from the sign-off folder of ``btr_eco``
       or ``btr_lp``
   * - ``make check-mutant-proofs-lp``
     - proofs that the listed surviving mutants of ``btr_lp`` change no output
   * - ``make check-sram-enables-lp``, ``make check-sram-enables-lp-fail``
     - every run of the extra bench and the two ingest cases on the
       released and patched RTL, with no SRAM of ``btr_lp`` enabled, read
       or written in more cycles, its two mutant bad inputs, and a cases
       copy without the ingest cases, which must fail
   * - ``make check-clocks-lp``, ``make own-checks-lp``
     - the derivative's clock report against ``btr_eco``, and its own
       checks on the final database

6 Functional ECO btr_fe
=======================

The targets of the functional ECO are listed below.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Target
     - Result
   * - ``make fe-eco``
     - the patched RTL of ``btr_fe``, its synthesis, the patch and the
       functional ECO of ``btr_eco``'s database to GDS in
       ``build/btr_fe/eco/``
   * - ``make signoff-fe``
     - the functional ECO's views, sign-off, own checks, equivalence of
       its final netlist, lock-step check and hand-off views
   * - ``make fe-views``, ``make fe-handoff``
     - the functional ECO's committed views in ``views/btr_fe/``, and
       every view with the chain description and the change and spare
       lists in ``build/btr_fe/handoff/``
   * - ``make check-handoff-fe``
     - the functional ECO's views read as the chip reads them
   * - ``make check-lockstep-fe``, ``make check-lockstep-fe-fail``
     - released and ``btr_fe`` RTL side by side, ``reg_rdata`` allowed
       to differ only in the acknowledge of a read of 0x0E, and its bad
       inputs
   * - ``make own-checks-fe``, ``make check-changes-fe``
     - the functional ECO's change count, chain description, scan
       shift, reset, hold, clocks against ``btr_eco``, paths, footprint
       and banned cells
   * - ``make check-mutant-proofs-fe``
     - proofs that the six surviving mutants of the released logic
       change no output on ``btr_fe``'s RTL

7 Metal-only ECO btr_mo
=======================

The targets below build and check the metal-only ECO on ``btr_fe``'s
routed database.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Target
     - Result
   * - ``make mo-eco``
     - the patched RTL of ``btr_mo``, its synthesis, the cut and mapping
       of its two terms onto spare kinds, and the change of ``btr_fe``'s
       database in metal to GDS in ``build/btr_mo/eco/``
   * - ``make signoff-mo``
     - the metal-only ECO's views, sign-off, own checks, equivalence of
       its final netlist, lock-step check, mutant proofs and hand-off
       views
   * - ``make mo-views``, ``make mo-handoff``
     - the committed views in ``views/btr_mo/``, and every view with the
       spare, net, mask-layer and path lists in ``build/btr_mo/handoff/``
   * - ``make check-handoff-mo``, ``make mo-abstract-compare``
     - the views read as the chip reads them, and the abstract against
       ``btr_fe``'s
   * - ``make check-lockstep-mo``, ``make check-lockstep-mo-fail``
     - ``btr_fe`` and ``btr_mo`` RTL side by side, ``reg_rdata`` allowed
       to differ only by the exact allowances at 0x03 and 0x0D, and its
       bad inputs
   * - ``make own-checks-mo``, ``make check-mo-fail``
     - chains against ``btr_fe``'s description, scan shift, reset, hold,
       clocks against ``btr_fe``, paths, footprint, banned cells, mask
       layers and the slack through the change, and the bad inputs of the
       new checks
   * - ``make check-mutant-proofs-mo``
     - proofs that sign-off's six surviving mutants change no output on
       ``btr_mo``'s RTL
   * - ``make mo-pictures``
     - the layout picture and the change map in ``runs/``
