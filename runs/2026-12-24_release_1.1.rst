.. ======================================================================
.. 2026-12-24_release_1.1.rst : release 1.1, runs 16 and 17
.. ======================================================================

=================================================
Release 1.1: runs 16 and 17
=================================================

1 Release
=========

Release 1.1 is commit 838c228. It adds the 150 MHz grade ``btr_150`` to the
released levels ``btr`` and ``btr_eco`` of release 1.0, with its own
checks, views and CI steps, the ECO change list that names every kind of
change of an instance, and the ``shift`` timing views of ``btr_eco`` and
``btr_150``. The frozen RTL and the flow of the released levels build the
same netlists and layouts as release 1.0 (Section 3).

2 Run 16: make signoff from a clean checkout
============================================

Run 16 was one ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
838c228, with an empty build folder and an empty ``HOME``. It built the
frozen netlist and layout, the ECO, the grade and the hand-off views of all
three, signed off all three levels, and ran every project script. It began
at 09:18:10 and ended at 11:20:47, 122 minutes 37 seconds, with exit code 0.
The closing lines were:

::

   SIGNOFF PASS btr: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS btr_eco: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS btr_150: 31 passed; not applicable: levels, faults, record
   signoff: build/signoff/btr/report.json verdict PASS
   signoff: build/eco/signoff/report.json verdict PASS
   signoff: build/btr_150/signoff/report.json verdict PASS
   signoff: every level and project check passed

``record`` is not applicable where ``--record`` writes the figures, and
``runs/signoff.csv`` was renewed by this run. Its rows of ``btr`` and
``btr_eco`` came out unchanged, and ``btr_150`` gained its 14 rows.

The project's scripts passed on every level: the floorplan check and its
self-test, scan shift through all nine chains, the four-state reset on RTL
and netlists, the hold-buffer share, the clock report, the SRAM and
reset-clear paths and their bad-input test, the ECO change check and its
bad inputs, the grade's floorplan, footprint and banned-cell checks with
theirs, the hand-off views of all three levels, ``check-abstract-selftest``,
``check-handoff`` of the ECO views (largest difference 35.7 ps) and of the
grade's (32.8 ps), ``check-handoff-selftest``, ``check-lanes`` (14 of 14
runs pass at 48 and 96 lanes), the bad-input tests of the own checks, and
the six mutant proofs with their bad-input tests.

The figures of the three levels are listed below.

=================================  =========  =========  ==========
Figure                             btr        btr_eco    btr_150
=================================  =========  =========  ==========
core_clk period (ns)               8.70       8.70       6.666
Setup slack, worst mode (ns)       +0.374     +0.160     +0.371
Setup slack, func slow (ns)        +1.628     +1.558     +0.371
Hold slack, fast (ns)              +0.042     +0.094     +0.066
Power on the workload (mW)         53.81      54.49      70.75
Cell area (um2)                    957,729    958,600    982,641
Cells after synthesis              46,298     46,298     46,945
Hold buffers, share of cell area   0.039 %    0.180 %    0.086 %
Burst rate (cycles a burst)        384        384        384
=================================  =========  =========  ==========

For ``btr_150`` the ``shift`` setup slack at the slow corner was +1.272 ns
(the reset bound), the static drop 0.104 % on VDD and 0.081 % on VSS, the
mean core_clk arrival 2.618 ns at the slow corner, and the start
utilization 52.43 % by the plan's definition, against the 52 % of the
released outline. The growth over the frozen netlist was 12,367 um2 of
synthesized area, 0.9 %.

3 Comparison with release 1.0
=============================

The netlists and DEFs of run 16 were compared byte for byte with those of
run 12, which rebuilt release 1.0's RTL and flow from a clean checkout of
42fdc45 and passed. Their sha256 sums agree for every file below.

=======================  ==============================================
File                     Result
=======================  ==============================================
``syn/synth.v``          equal
``flow/place.def``       equal
``flow/final.def``       equal
``flow/btr.v``           equal
``eco/eco.def``          equal
``eco/btr.v``            equal
``flow/btr.gds``         equal but for the date of each library and
                         structure record (479 records)
``eco/btr.gds``          equal but for the same dates (476 records)
=======================  ==============================================

The GDS merge writes the time of the merge into each record's date, so the
two GDS files were compared with those dates cleared. Run 10's own files
were not kept, so the comparison is with run 12, whose inputs of synthesis
and layout are those of release 1.0 (commit a30dd69).

The grade's netlist and final DEF of run 16 are also byte for byte those of
run 15's layout, built earlier in the working tree.

4 Run 17: the release bars
==========================

Run 17 runs ``signoff run --release`` on the build of run 16, one level
after the other, each with its own ``--out``:

::

   signoff run signoff/btr.toml --release -j 8 --out build/release/btr \
       -D syn=build/syn -D flow=build/flow -D handoff=build/handoff
   signoff run signoff/btr_eco.toml --release -j 8 --out build/release/btr_eco \
       -D syn=build/syn -D flow=build/flow -D eco=build/eco -D kit=build/eco/kit \
       -D handoff=build/eco/handoff
   signoff run signoff/btr_150.toml --release -j 8 --out build/release/btr_150 \
       -D syn=build/btr_150/syn -D flow=build/btr_150/flow -D kit=build/btr_150/kit \
       -D handoff=build/btr_150/handoff -D release=build/flow

``btr`` passed the release bars in 15 minutes, with ``record`` holding its
figures to the renewed ``runs/signoff.csv``:

::

   PASS  mutants      2 of 2 items passed, 876 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS btr: 31 passed; not applicable: frozen, levels, faults

``btr_eco`` passed in 16 minutes:

::

   SIGNOFF PASS btr_eco: 32 passed; not applicable: levels, faults

``btr_150`` passed in 17 minutes, with ``record`` holding its figures to
the rows that run 16 recorded:

::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS btr_150: 32 passed; not applicable: levels, faults

Every level of release 1.1 passed the release bars on the build of run 16.
