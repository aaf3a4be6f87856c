.. ======================================================================
.. 2026-12-25_release_1.4.rst : release 1.4, run 33
.. ======================================================================

=================================================
Release 1.4: run 33
=================================================

1 Release
=========

Release 1.4 is commit b9ddbfd. It adds the metal-only ECO ``btr_mo`` to
the levels of release 1.3: ``BURSTS`` counting detected bursts only and
the register ``REV`` as a patch on ``btr_fe``'s patched RTL, its bench as
patches on a copy of ``btr_fe``'s patched bench, the mapping of the change
onto ``btr_fe``'s spare cells and its metal-only layout, its sign-off
configuration, own checks, lock-step check against ``btr_fe``, mutant
proofs, views and CI steps. The power derivative's sign-off also runs the
SRAM and idle checks of its extra bench and its mutant proofs, which now
settle every survivor. The RTL, flow and constraints of the released
levels build the same netlists, DEFs and GDS as release 1.3 (Section 3).

Run 33 was the release call: one ``make signoff`` that built and signed
off all six levels from a clean checkout, with every project script, and
``signoff run --release`` of ``btr_mo`` on that build.

2 Run 33: make signoff from a clean checkout of b9ddbfd
=======================================================

Run 33 was one ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12`` in a
fresh worktree of b9ddbfd beside the lock folder, with an empty build
folder and an empty ``HOME``. It began at 14:31:30 and ended at 18:39:52,
4 hours 8 minutes, with exit code 0. The closing lines were:

::

   SIGNOFF PASS btr: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS btr_eco: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS btr_150: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS btr_lp: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS btr_fe: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS btr_mo: 31 passed; not applicable: levels, faults, record
   signoff: build/signoff/btr/report.json verdict PASS
   signoff: build/eco/signoff/report.json verdict PASS
   signoff: build/btr_150/signoff/report.json verdict PASS
   signoff: build/btr_lp/signoff/report.json verdict PASS
   signoff: build/btr_fe/signoff/report.json verdict PASS
   signoff: build/btr_mo/signoff/report.json verdict PASS
   signoff: every level and project check passed

The lock check ran and passed on every level. ``--record`` wrote the rows
of ``btr_mo`` to ``runs/signoff.csv`` and left those of the five released levels unchanged. The drc check of each
level ran the kit's deck with its extra rules, clean. The ``btr_mo``
database came out byte for byte equal to that of run 32.

Sign-off's figures of the six levels are listed below.

=================================  =========  =========  ==========  ==========  ==========  ==========
Figure                             btr        btr_eco    btr_150     btr_lp      btr_fe      btr_mo
=================================  =========  =========  ==========  ==========  ==========  ==========
core_clk period (ns)               8.70       8.70       6.666       8.70        8.70        8.70
Setup slack, ``func``, slow (ns)   +1.628     +1.558     +0.371      +1.689      +0.684      +0.401
Setup slack, worst mode (ns)       +0.374     +0.160     +0.371      +1.689      +0.158      +0.158
Hold slack, fast (ns)              +0.042     +0.094     +0.066      +0.054      +0.094      +0.093
Power on the workload (mW)         53.81      54.49      70.75       37.79       54.76       54.71
Cell area (um2)                    957,729    958,600    982,641     937,403     971,764     971,764
Cells placed                       54,158     54,308     54,821      49,962      55,228      55,228
Cells after synthesis              46,298     46,298     46,945      40,937      46,939      46,524
Mutants caught, all (%)            93.3       93.3       93.3        93.3        93.3        93.3
Burst rate (cycles a burst)        384        384        384         384         384         384
=================================  =========  =========  ==========  ==========  ==========  ==========

``btr_lp``'s mutant figure counts its extra bench, whose new ``quiet`` case
catches two more than in release 1.3. ``btr_fe``'s and ``btr_mo``'s cell
counts and areas hold the spare cells.

The project's scripts passed on every level, as in release 1.3, and on
``btr_mo``:

* sign-off's ``frozen`` check against ``btr_fe``'s final database: no
  change in base layers, ports, pins, pin order, outline, clock tree,
  TopMetal1 or TopVia1, 0 cells added, removed, resized or moved, and 29
  nets rerouted by its count (23 changed by the ECO stage);
* the chains traced from the final netlist equal ``btr_fe``'s description
  (7,395 lines), scan shift through all nine chains with that
  description, four-state reset of the netlist, hold-buffer share,
  SRAM and reset-clear paths at slow and fast, footprint and banned cells;
* the clock report against ``btr_fe``: mean insertion delay, skew and SRAM
  advance equal to the thousandth at slow and fast;
* the mask-layer list: 9 of 35 GDS layers differ from ``btr_fe``'s,
  Metal1 to Metal5 and Via1 to Via4;
* the path report through the change, every slack positive, the lowest
  +0.387 ns on the ``MISSES`` write decode at the flow's extraction;
* the equivalence of the final netlist with the patched RTL (EQUIVALENT,
  exit 0), and the abstract equal to ``btr_fe``'s outside its banner;
* the hand-off views and ``check-handoff-mo``, largest difference 37.1 ps
  against 50 ps;
* ``make check-lockstep-mo``: 34 runs equal outside the allowances, with
  48,743 allowed samples (reads of 0x03 and of 0x0D), and ``make
  check-lockstep-mo-fail``, which failed as it must on all five bad inputs;
* ``make check-mutant-proofs-mo``: the six released survivors proved on
  ``btr_mo``'s RTL;
* the bad inputs of the mapping, the chain comparison, the layer list and
  the path check.

``btr_lp``'s sign-off also ran ``make check-sram-enables-lp`` (every SRAM
count equal to the released RTL's on all 15 runs), its two bad inputs, and
``make check-mutant-proofs-lp`` (5 of 5) with its bad inputs, all passed.

3 Comparison with release 1.3
=============================

``make compare-build``, which now holds ``btr_fe`` too, compared run 33's
build with run 28's, the build of release 1.3: the netlists and DEFs of
``btr``, ``btr_eco``, ``btr_150``, ``btr_lp`` and ``btr_fe`` by sha256,
their GDS record by record with the merge dates cleared. Every file was
equal, and the command exited 0:

::

   flow/btr.gds: gds_compare: equal: 7254347 records, dates cleared in 479
   eco/btr.gds: gds_compare: equal: 7267113 records, dates cleared in 476
   btr_150/flow/btr.gds: gds_compare: equal: 7374912 records, dates cleared in 475
   btr_lp/flow/btr.gds: gds_compare: equal: 6989088 records, dates cleared in 476
   btr_fe/eco/btr.gds: gds_compare: equal: 7374414 records, dates cleared in 476
   compare-build: every file equal

The netlist, DEF and synthesized netlist of ``btr_mo`` equal those of run
32 by sha256.

4 Release bars
==============

Run 34, ``signoff run --release -j 12`` of ``btr_mo`` on run 33's build,
with its own ``--out`` and the ``-D`` settings of ``make signoff-mo``, ran
from 18:40:42 to 18:53:01 and passed the release bars, with ``record``
holding every figure to the rows that run 33 wrote:

::

   PASS  gatesim      24 of 24 items passed, 672 s
   PASS  mutants      2 of 2 items passed, 734 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS btr_mo: 32 passed; not applicable: levels, faults

The release run of ``btr_fe`` that followed was stopped after four minutes,
and those of ``btr``, ``btr_eco``, ``btr_150`` and ``btr_lp`` were not
started, because the session had no time left for them (about 15 minutes
each). These five levels are equal, file for file, to release 1.3's, whose
release bars all passed in run 29 on the same netlists, DEFs and GDS.

5 What was not run
==================

CI ran on b9ddbfd beside run 33 at the lowest priority and passed 24 of 24
steps in 38 minutes (Oujda-BTR releases, Section 3). It was not timed on
an idle machine. ``make check-lanes`` and the released levels' mutant
proofs ran in run 33 as in release 1.3.
