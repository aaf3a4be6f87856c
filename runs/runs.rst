.. ======================================================================
.. runs.rst : table of layout and sign-off runs of btr
.. ======================================================================

=================
Oujda-BTR runs
=================

1 Runs
======

Every run of the flow that decided something is listed below, failed ones
too. WNS and TNS are core_clk setup at the slow corner, hold is core_clk at
the fast corner, both from the stage named. The flow's own figures rest on
nominal extraction scaled for each corner, so they are estimates against
sign-off's max and min RC. Area is standard-cell area without fill. The
file ``signoff.csv`` beside this table is written by the sign-off command's
``--record`` option: in run 37 for ``btr``, ``btr_eco``, ``btr_150``,
``btr_fe`` and ``btr_mo``, and in run 38 for ``btr_lp``.

.. list-table::
   :header-rows: 1
   :widths: 8 14 10 8 8 8 8 6 10 20

   * - Run
     - Source
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - early synthesis of the RTL (45,071 cells)
     - place
     - +0.630
     - 0
     - -0.220 (ideal clocks)
     - 0
     - not run
     - 896,499
     - ``2026-12-23_capture_region.rst``
   * - 2
     - same, capture registers held by regions
     - final
     - +1.340
     - 0
     - +0.050
     - 0
     - 0 (router), kit deck back end only
     - not recorded
     - ``2026-12-23_capture_region.rst``
   * - 3
     - RTL of 5a8a5cf
     - final
     - +0.300
     - 0
     - +0.040
     - 0 at adjustment 0.25
     - 0 (router)
     - 954,374
     - ``2026-12-23_route_adjustment.rst``
   * - 4
     - RTL of 5a8a5cf, synthesis of 1c5a6f9, flow of 7fd34c5
     - sign-off
     - +1.272 (func); -11.174 (shift)
     - 0 (func)
     - +0.028
     - 0
     - 0 (kit deck)
     - 954,374
     - ``2026-12-23_first_signoff.rst``
   * - 5
     - frozen RTL of 84eaf1f, frozen outline
     - route
     - not reached
     - not reached
     - not reached
     - 1 gcell (Metal2)
     - not reached
     - not reached
     - ``2026-12-23_freeze_pocket.rst``
   * - 6
     - frozen RTL of 84eaf1f, bench of 15af059, flow of 9a02563
     - sign-off, SIGNOFF PASS
     - +1.628 (func); +0.374 (shift)
     - 0
     - +0.042
     - 0
     - 0 (kit deck)
     - 957,729
     - ``2026-12-23_frozen_signoff.rst``
   * - 7
     - ECO of 1619c75 on run 6
     - sign-off of ``btr_eco``, SIGNOFF PASS
     - +1.558 (func); +0.160 (shift)
     - 0
     - +0.094
     - 0
     - 0 (kit deck)
     - 958,600
     - ``2026-12-23_eco_signoff.rst``
   * - 8
     - clean checkout of def8c97, ``make signoff`` in one call
     - sign-off of ``btr`` and ``btr_eco``, SIGNOFF PASS on both
     - +1.628 (func); +0.374 (shift); ECO +0.160 (shift)
     - 0
     - +0.042; ECO +0.094
     - 0
     - 0 (kit deck)
     - 957,729
     - ``2026-12-23_clean_signoff.rst``
   * - 9
     - clean checkout of ef1fc01, ``make signoff`` in one call
     - sign-off of ``btr`` and ``btr_eco``, SIGNOFF PASS on both, every own check passed
     - +1.628 (func); +0.374 (shift); ECO +0.160 (shift)
     - 0
     - +0.042; ECO +0.094
     - 0
     - 0 (kit deck)
     - 957,729
     - ``2026-12-23_clean_signoff.rst``
   * - 10
     - clean checkout of a30dd69 (release 1.0), ``make signoff`` in one call
     - sign-off of ``btr`` and ``btr_eco``, SIGNOFF PASS on both, every own check and the mutant proofs passed
     - +1.628 (func); +0.374 (shift); ECO +0.160 (shift)
     - 0
     - +0.042; ECO +0.094
     - 0
     - 0 (kit deck)
     - 957,729
     - ``2026-12-23_release_1.0.rst``
   * - 11
     - build of run 10
     - ``signoff run --release`` of ``btr`` and ``btr_eco``, SIGNOFF PASS on both
     - as run 10
     - 0
     - as run 10
     - 0
     - 0 (kit deck without its extra rules)
     - 957,729
     - ``2026-12-23_release_1.0.rst``
   * - 12
     - clean checkout of 42fdc45 (all six mutant proofs), ``make signoff`` in one call
     - sign-off of ``btr`` and ``btr_eco``, SIGNOFF PASS on both, every own check and the six mutant proofs passed
     - +1.628 (func); +0.374 (shift); ECO +0.160 (shift)
     - 0
     - +0.042; ECO +0.094
     - 0
     - 0 (kit deck)
     - 957,729
     - ``2026-12-24_run12_signoff.rst``
   * - 13
     - ``btr_150``: frozen RTL on the updated kit, synthesis at 5.0 ns, commit 090e015
     - final (flow's extraction with the updated rules)
     - +0.390
     - 0
     - +0.030
     - 0
     - 0 (router)
     - 979,575
     - ``2026-12-24_grade_first_layout.rst``
   * - 14
     - ``btr_150``: layout of run 13
     - sign-off of ``btr_150``, all but ``rebuilt`` and ``record`` passed
     - +0.387 (func); +1.261 (shift)
     - 0
     - +0.035
     - 0
     - 0 (kit deck)
     - 979,575
     - ``2026-12-24_grade_signoff.rst``
   * - 15
     - ``btr_150``: port buffers held at their pins, commit 838c228
     - sign-off timing of ``btr_150`` and its hand-off check
     - +0.371 (func)
     - 0
     - +0.066
     - 0
     - not run
     - 982,641
     - ``2026-12-24_grade_port_buffers.rst``
   * - 16
     - clean checkout of 838c228 (release 1.1), ``make signoff`` in one call
     - sign-off of ``btr``, ``btr_eco`` and ``btr_150``, SIGNOFF PASS on all three, every own check and the mutant proofs passed
     - +1.628 (func); +0.374 (shift); ECO +0.160 (shift); grade +0.371 (func)
     - 0
     - +0.042; ECO +0.094; grade +0.066
     - 0
     - 0 (kit deck)
     - 957,729; grade 982,641
     - ``2026-12-24_release_1.1.rst``
   * - 17
     - build of run 16
     - ``signoff run --release`` of ``btr``, ``btr_eco`` and ``btr_150``, SIGNOFF PASS on all three
     - as run 16
     - 0
     - as run 16
     - 0
     - 0 (kit deck without its extra rules)
     - 957,729
     - ``2026-12-24_release_1.1.rst``
   * - 18
     - reference build of 838c228 (release 1.1), ``make final`` and ``make eco``
     - sign-off's power check of ``btr_eco`` (54.494 mW), power by unit and class, workload phases, gate duty
     - not run
     - not run
     - not run
     - not run
     - not run
     - as run 16
     - ``2026-12-24_lp_baseline.rst``
   * - 19
     - copies of the routed database of 838c228 (release 1.1) with decap cells, placed four ways
     - the kit's DRC on seven tables (all 590 rules on one layout): M1.b clean for decap cells as post-route fill and before detailed routing, 1,861 markers only where fill ignores the wires
     - not run
     - not run
     - not run
     - 0
     - 0 but as noted
     - as run 16
     - ``2026-12-24_decap_drc.rst``
   * - 20
     - ``btr_lp`` from e9e4551, and a scratch variant with the released leaf buffers
     - ``--only power,routing,frozen,rebuilt,lvs,clocks,slack``: all passed, 38.067 mW (38.393 with released leaves); the own clock check fails on skew at slow
     - +1.440 (func)
     - 0
     - +0.062
     - 0
     - not run
     - 941,285
     - ``2026-12-24_lp_layout.rst``
   * - 21
     - clean checkout of 1d70db6, ``make signoff`` (all four levels)
     - whole sign-off: PASS on ``btr``, ``btr_eco``, ``btr_150``, netlists, DEFs and GDS equal to release 1.1's; FAIL on ``btr_lp`` (``rtl`` could not read its RTL, ``mutants`` 80 %)
     - +1.628, +1.558, +0.371 (func)
     - 0
     - +0.042, +0.094, +0.066
     - 0
     - 0
     - as run 16
     - ``2026-12-24_release_1.2_runs.rst``
   * - 22
     - run 21's build
     - ``signoff run --release`` of ``btr``, ``btr_eco``, ``btr_150``: SIGNOFF PASS on all three (31, 32 and 32 passed), ``record`` held
     - as run 21
     - 0
     - as run 21
     - 0
     - 0
     - as run 16
     - ``2026-12-24_release_1.2_runs.rst``
   * - 23
     - ``btr_lp`` from a294ab0 (packed arrays), ``make signoff-lp``
     - whole sign-off PASS (31 passed), 37.793 mW; every own check of the derivative passed, the clock check among them
     - +1.689 (func)
     - 0
     - +0.054
     - 0
     - 0
     - 937,403
     - ``2026-12-24_release_1.2_runs.rst``
   * - 24
     - run 23's build
     - ``signoff run --release`` of ``btr_lp``: SIGNOFF PASS (32 passed), ``record`` held
     - as run 23
     - 0
     - as run 23
     - 0
     - 0
     - 937,403
     - ``2026-12-24_release_1.2_runs.rst``
   * - 25
     - clean checkout of 2bcfeb7, ``make signoff`` (all four levels), release 1.2
     - whole sign-off: PASS on ``btr``, ``btr_eco``, ``btr_150`` and ``btr_lp``, every project check passed; netlists, DEFs and GDS equal to release 1.1's and, for ``btr_lp``, to run 23's
     - +1.628, +1.558, +0.371, +1.689 (func)
     - 0
     - +0.042, +0.094, +0.066, +0.054
     - 0
     - 0
     - as runs 16 and 23
     - ``2026-12-25_release_1.2.rst``
   * - 26
     - run 25's build
     - ``signoff run --release`` of ``btr``, ``btr_eco``, ``btr_150``, ``btr_lp``: SIGNOFF PASS on all four (31, 32, 32 and 32 passed), ``record`` held
     - as run 25
     - 0
     - as run 25
     - 0
     - 0
     - as runs 16 and 23
     - ``2026-12-25_release_1.2.rst``
   * - 27
     - 11b9828 and its two fixes, on run 25's ``btr_eco`` database
     - functional ECO ``btr_fe`` to GDS and whole sign-off: 30 passed, ``gatesim`` failed on the bench patch's own timing check in ``registers`` and ``record`` on missing rows; every own check passed; 311 instances added, none moved
     - +0.684 (func), +0.158 (shift)
     - 0
     - +0.094
     - 0
     - 0
     - 971,764 (609 spare cells included)
     - ``2026-12-25_fe_first_layout.rst``
   * - 28
     - clean checkout of 3e4f2c2, ``make signoff`` (all five levels), release 1.3
     - whole sign-off: PASS on ``btr``, ``btr_eco``, ``btr_150``, ``btr_lp`` and ``btr_fe``, every project check passed; the four released levels' netlists, DEFs and GDS equal to release 1.2's, ``btr_fe``'s equal to run 27's
     - +1.627, +1.558, +0.371, +1.689, +0.684 (func)
     - 0
     - +0.042, +0.094, +0.066, +0.054, +0.094
     - 0
     - 0
     - as runs 16, 23 and 27
     - ``2026-12-25_release_1.3.rst``
   * - 29
     - run 28's build
     - ``signoff run --release`` of ``btr_fe``, ``btr``, ``btr_eco``, ``btr_150``, ``btr_lp``: SIGNOFF PASS on all five (32, 31, 32, 32 and 32 passed), ``record`` held
     - as run 28
     - 0
     - as run 28
     - 0
     - 0
     - as run 28
     - ``2026-12-25_release_1.3.rst``
   * - 30
     - a2a198c on a copy of run 28's ``btr_fe`` database
     - metal-only ECO ``btr_mo`` to GDS (7 spares, 22 nets), sign-off ``--only`` its layout and logic checks: 19 passed, ``ir`` and ``goals`` failed for want of the bench patches
     - +0.446 (func), +0.158 (shift)
     - 0
     - +0.094
     - 0
     - 0
     - as run 28's ``btr_fe``, no cell changed
     - ``2026-12-25_mo_first_layout.rst``
   * - 31
     - ``btr_lp`` RTL of release 1.3 with the extra bench of afe2445
     - ``--only mutants,coverage`` of ``btr_lp``: both passed, 28 of 30 and 17 of 20 mutants caught with the extra bench's new ``quiet`` case, survivors 16, 28, 97, 101 and 105, all proved
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``2026-12-25_lp_sram_enables.rst``
   * - 32
     - b58cd84 with the bench patches of 16e7202, on run 28's ``btr_fe`` database
     - ``btr_mo`` with the spare choice by shortest wire (7 spares, 23 nets), sign-off ``--only`` slack and the function, power and frozen checks: every one passed, 384 cycles a burst, 54.71 mW, 0 cells changed and 29 nets rerouted by sign-off's count
     - +0.401 (func), +0.158 (shift)
     - 0
     - +0.093
     - 0
     - not run
     - as run 28's ``btr_fe``, no cell changed
     - ``2026-12-25_mo_first_layout.rst``
   * - 33
     - clean checkout of b9ddbfd, ``make signoff`` (all six levels), release 1.4
     - whole sign-off: PASS on ``btr``, ``btr_eco``, ``btr_150``, ``btr_lp``, ``btr_fe`` and ``btr_mo``, every project check passed; the five released levels' netlists, DEFs and GDS equal to release 1.3's, ``btr_mo``'s equal to run 32's
     - +1.628, +1.558, +0.371, +1.689, +0.684, +0.401 (func)
     - 0
     - +0.042, +0.094, +0.066, +0.054, +0.094, +0.093
     - 0
     - 0
     - as runs 28 and 32
     - ``2026-12-25_release_1.4.rst``
   * - 34
     - run 33's build
     - ``signoff run --release`` of ``btr_mo``: SIGNOFF PASS (32 passed), ``record`` held; the run of ``btr_fe`` stopped, the other four not started
     - as run 33
     - 0
     - as run 33
     - 0
     - 0
     - as run 33
     - ``2026-12-25_release_1.4.rst``
   * - 35
     - mended RTL of 278b08f, pins placed by the flow, work build
     - ``btr`` to GDS, sign-off ``--only timing`` of ``btr`` (8 passed), ``btr_150`` and ``btr_mo``: signal pins moved off release 1.4's places, so the layout was replaced
     - +1.341 (func)
     - 0
     - +0.060
     - 0
     - not run
     - not recorded
     - ``2026-12-26_ingest_mend.rst``
   * - 36
     - 5c2454a and eeac3ab, released pins for every level, work build
     - all six levels to GDS (``btr``, ``btr_150`` and ``btr_lp`` by new runs, the three ECOs on the new bases) and their views; 203 of 203 pin shapes equal to release 1.4's
     - flow: +1.820, +1.730, +0.380, +1.670, +1.520, +1.510
     - 0
     - flow: +0.060, +0.090, +0.020, +0.070, +0.090, +0.090
     - 0
     - not run
     - 958,101 (``btr``)
     - ``2026-12-26_ingest_mend.rst``
   * - 37
     - clean checkout of eeac3ab, ``make signoff`` (all six levels)
     - whole sign-off: PASS on ``btr``, ``btr_eco``, ``btr_150``, ``btr_lp``, ``btr_fe`` and ``btr_mo``; every project check passed but ``check-clocks-lp`` (skew 0.331 ns, +0.198 ns on ``btr_eco``'s) and ``check-sram-enables-lp`` (ingest cases run on a top without them) of ``btr_lp``
     - +1.896, +1.855, +0.378, +1.936, +1.568, +1.564 (func)
     - 0
     - +0.057, +0.091, +0.032, +0.071, +0.091, +0.091
     - 0
     - 0
     - 958,101 (``btr``)
     - ``2026-12-26_ingest_mend.rst``
   * - 38
     - 6734c1e, work build, ``btr_lp`` with the released register tree options
     - ``make signoff-lp``: SIGNOFF PASS (31 passed), 38.49 mW; ``check-clocks-lp`` failed for want of ``btr_eco``'s sign-off extraction in the work build, then passed with run 37's (skew 0.203 ns, +0.070 ns on ``btr_eco``'s), every other check that ended passed
     - +1.930 (func)
     - 0
     - +0.062
     - 0
     - 0
     - 937,246
     - ``2026-12-26_ingest_mend.rst``
   * - 39
     - clean checkout of 18993f0, ``make signoff`` (all six levels)
     - whole sign-off: PASS on ``btr``, ``btr_eco``, ``btr_150``, ``btr_lp``, ``btr_fe`` and ``btr_mo``, every project check passed, exit code 0; netlists, DEFs and GDS equal to runs 36 and 38
     - +1.896, +1.855, +0.378, +1.930, +1.568, +1.564 (func)
     - 0
     - +0.057, +0.091, +0.032, +0.062, +0.091, +0.091
     - 0
     - 0
     - 958,101 (``btr``)
     - ``2026-12-26_clean_signoff.rst``
   * - 40
     - run 39's build of 18993f0, ``signoff run --release`` of each level
     - release bars: SIGNOFF PASS on ``btr`` (31 passed), ``btr_eco``, ``btr_150``, ``btr_lp``, ``btr_fe`` and ``btr_mo`` (32 each), every figure held to ``runs/signoff.csv``; release 1.5
     - +1.896, +1.855, +0.378, +1.930, +1.568, +1.564 (func)
     - 0
     - +0.057, +0.091, +0.032, +0.062, +0.091, +0.091
     - 0
     - 0
     - 958,101 (``btr``)
     - ``2026-12-26_release_1.5.rst``
