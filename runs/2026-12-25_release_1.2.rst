.. ======================================================================
.. 2026-12-25_release_1.2.rst : release 1.2, runs 25 and 26
.. ======================================================================

=================================================
Release 1.2: runs 25 and 26
=================================================

1 Release
=========

Release 1.2 is commit 2bcfeb7. It adds the power derivative ``btr_lp`` to
the released levels ``btr``, ``btr_eco`` and ``btr_150`` of release 1.1,
with its patch set on the frozen RTL, its own checks, the lock-step check,
the power report by unit and class, its views and its CI steps, and
``make compare-build``. The RTL, flow and constraints of the released levels
build the same netlists, DEFs and GDS as release 1.1 (Section 3). The
derivative's layout is that of run 23 (record of runs 21 to 24, Section 6).

Run 25 was the release call: one ``make signoff`` that built and signed off
all four levels from a clean checkout, with every project script. Run 26
ran ``signoff run --release`` of each level on that build. Both passed.

2 Run 25: make signoff from a clean checkout of 2bcfeb7
=======================================================

Run 25 was one ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12`` in
a fresh worktree of 2bcfeb7 beside the lock folder, with an empty build
folder and an empty ``HOME``. It began at 00:27:53 and ended at 02:47:14,
2 hours 19 minutes 21 seconds, with exit code 0. The closing lines were:

::

   SIGNOFF PASS btr: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS btr_eco: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS btr_150: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS btr_lp: 31 passed; not applicable: levels, faults, record
   signoff: build/signoff/btr/report.json verdict PASS
   signoff: build/eco/signoff/report.json verdict PASS
   signoff: build/btr_150/signoff/report.json verdict PASS
   signoff: build/btr_lp/signoff/report.json verdict PASS
   signoff: every level and project check passed

The lock check ran and passed on every level (``lock 3 of 3 items
passed``), since the worktree stood beside the lock. ``record`` is not
applicable where ``--record`` writes the figures; the rows that it wrote
to ``runs/signoff.csv`` came out equal to the committed ones for all four
levels, so the file is unchanged. The drc check of each level ran the kit's
deck with its extra rules (862 rules), clean.

Sign-off's figures of the four levels:

=================================  =========  =========  ==========  ==========
Figure                             btr        btr_eco    btr_150     btr_lp
=================================  =========  =========  ==========  ==========
core_clk period (ns)               8.70       8.70       6.666       8.70
Setup slack, worst mode (ns)       +0.374     +0.160     +0.371      +1.689
Hold slack, fast (ns)              +0.042     +0.094     +0.066      +0.054
Power on the workload (mW)         53.81      54.49      70.75       37.79
Cell area (um2)                    957,729    958,600    982,641     937,403
Cells after synthesis              46,298     46,298     46,945      40,937
Burst rate (cycles a burst)        384        384        384         384
=================================  =========  =========  ==========  ==========

Power and cell area are the rows that ``--record`` wrote to ``runs/signoff.csv``.

The project's scripts passed on every level:

* floorplan check of each level at the floorplan and placement stages, and
  its self-test (every planted fault rejected); start utilization 52.43 %
  for ``btr_150`` and 50.66 % for ``btr_lp``, each held to its own figure
  against the released 52.00 %;
* scan shift through all nine chains (7,361 flops; 7,381 in ``btr_lp``),
  four-state reset on RTL and netlist (740 core_clk and 322 cfg_clk samples,
  none unknown), hold-buffer share, clock report, SRAM and reset-clear
  paths at slow and fast, on ``btr``, ``btr_eco``, ``btr_150`` and
  ``btr_lp``, and the bad-input tests of each;
* the ECO change check (251 of 54,167 instances, 0.46 %) and its bad
  inputs; the footprint and banned-cell checks of ``btr_150`` and
  ``btr_lp`` and their bad inputs;
* the clock check of ``btr_lp`` against ``btr_eco`` and its bad input, with
  the figures of run 23:

  =============================  =======  =========  =======  =======
  Figure                         Corner   btr_lp     btr_eco  Change
  =============================  =======  =========  =======  =======
  Mean insertion delay (ns)      slow     2.251      2.183    +0.068
  Skew at the registers (ns)     slow     0.259      0.187    +0.072
  Mean SRAM advance (ns)         slow     1.176      1.193    -0.017
  Mean insertion delay (ns)      fast     0.949      0.921    +0.028
  Skew at the registers (ns)     fast     0.120      0.076    +0.044
  Mean SRAM advance (ns)         fast     0.483      0.499    -0.016
  =============================  =======  =========  =======  =======

* equivalence of ``btr_lp``'s placed and final netlists with its patched
  RTL (EQUIVALENT, exit 0, with ``scan_en`` at 0);
* the hand-off views of all four levels, ``check-abstract`` with its
  planted faults, and ``check-handoff`` of ``btr_eco`` (largest difference
  35.7 ps), ``btr_150`` (32.8 ps) and ``btr_lp`` (33.2 ps) against a
  tolerance of 50 ps, with its bad input;
* ``check-lanes``: 14 of 14 runs pass at 48 and 96 lanes;
* the lock-step check: 34 runs, 17 in two states and 17 in four, every
  output equal in every cycle; its bad inputs (a patch that drops a load,
  no simulator, a time-out) failed as they must;
* the power reports of ``btr_eco`` (54.494 mW) and ``btr_lp`` (37.793 mW)
  by unit and class, every class within 0.1 % of sign-off's report, and
  their bad input;
* the six mutant proofs and the bad-input tests of the proof script, its
  taint mode and its lemmas.

3 Comparison with release 1.1 and run 23
========================================

``make compare-build`` compared run 25's build with the rebuild of release
1.1 (838c228, built with ``make eco`` and ``make grade-final`` in a clone of
its own; record of runs 21 to 24, Section 3): the netlists and DEFs by
sha256, the GDS record by record with the merge dates cleared. It exited 0:

=============================  ====================  ===========================
File                           sha256, first 16      Result
=============================  ====================  ===========================
``syn/synth.v``                c020e09f1eff7a18      equal
``flow/place.def``             9be86008066b4e38      equal
``flow/final.def``             11213ce60219e6fc      equal
``flow/btr.v``                 13be6ae095aee1be      equal
``eco/eco.def``                5ed1fd06452c3555      equal
``eco/btr.v``                  fe367394eaefe98f      equal
``btr_150/syn/synth.v``        05453e40adcc5311      equal
``btr_150/flow/place.def``     5724c569088ffb38      equal
``btr_150/flow/final.def``     082fbb0b5182658f      equal
``btr_150/flow/btr.v``         a4d7a2e03671c322      equal
``flow/btr.gds``               -                     equal, 7,254,347 records,
                                                     dates cleared in 479
``eco/btr.gds``                -                     equal, 7,267,113 records,
                                                     dates cleared in 476
``btr_150/flow/btr.gds``       -                     equal, 7,374,912 records,
                                                     dates cleared in 475
=============================  ====================  ===========================

The netlists and DEFs of ``btr``, ``btr_eco`` and ``btr_150`` in release 1.2
are therefore byte for byte those of release 1.1.

``btr_lp``'s files were compared with run 23's build, from a294ab0, by the
same means: ``btr_lp/syn/synth.v`` (7aac546af458bf6c),
``btr_lp/flow/place.def`` (b7ae28eca737d727), ``btr_lp/flow/final.def``
(ce341cfb6389e205) and ``btr_lp/flow/btr.v`` (bd58360726cb23fa) are equal,
and ``btr_lp/flow/btr.gds`` is equal record for record (6,989,088 records,
dates cleared in 476). The derivative's figures in the README and the
integration notes, taken from run 23, are therefore those of release 1.2.

4 Run 26: the release bars
==========================

Run 26 ran ``signoff run --release`` on the build of run 25, in the same
worktree, one level after the other, each with its own ``--out``:

::

   signoff run signoff/btr.toml --release -j 12 --out build/release/btr \
       -D syn=build/syn -D flow=build/flow -D handoff=build/handoff
   signoff run signoff/btr_eco.toml --release -j 12 --out build/release/btr_eco \
       -D syn=build/syn -D flow=build/flow -D eco=build/eco -D kit=build/eco/kit \
       -D handoff=build/eco/handoff
   signoff run signoff/btr_150.toml --release -j 12 --out build/release/btr_150 \
       -D syn=build/btr_150/syn -D flow=build/btr_150/flow -D kit=build/btr_150/kit \
       -D handoff=build/btr_150/handoff -D release=build/flow
   signoff run signoff/btr_lp.toml --release -j 12 --out build/release/btr_lp \
       -D syn=build/btr_lp/syn -D flow=build/btr_lp/flow -D kit=build/btr_lp/kit \
       -D handoff=build/btr_lp/handoff -D release=build/flow

Each level passed the release bars, with ``record`` holding its figures to
the rows of ``runs/signoff.csv`` that run 25 wrote, and each exited 0.

=========  ===================  =========  ==================================
Level      Time                 Checks     Verdict
=========  ===================  =========  ==================================
btr        02:47:35 - 02:58:42  31 passed  SIGNOFF PASS (frozen, levels and
                                           faults not applicable)
btr_eco    02:58:42 - 03:09:52  32 passed  SIGNOFF PASS (levels, faults not
                                           applicable)
btr_150    03:09:52 - 03:20:51  32 passed  SIGNOFF PASS (levels, faults not
                                           applicable)
btr_lp     03:20:51 - 03:33:45  32 passed  SIGNOFF PASS (levels, faults not
                                           applicable)
=========  ===================  =========  ==================================

The closing lines of ``btr_lp``:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  frozen       4 of 4 items passed, 214 s
   PASS  clocks       16 of 16 items passed, 256 s
   PASS  drc          3 of 3 items passed, 701 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 737 s
   PASS  rtl          7 of 7 items passed, 768 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS btr_lp: 32 passed; not applicable: levels, faults

Each level's drc ran the kit's deck without its extra rules, as the release
bars do for a release of over 10,000 cells; run 25 had run all 862 rules
on each, clean. ``rebuilt`` held the committed views of each level to those
that run 25 rebuilt.

5 CI
====

``.ci/run`` ran in a fresh clone of e015e5e (2bcfeb7 with this record's
first version, documents only) beside the lock, with an empty ``HOME`` and
an empty build folder, alone on the machine. It began at 03:34:32 and ended
at 03:56:30, 21 minutes 58 seconds, exit code 0, with all 15 steps passed:

::

   PASS function
   PASS layout
   PASS equivalence
   PASS early
   PASS own-checks
   PASS mutant-proofs
   PASS grade-function
   PASS grade-layout
   PASS grade-equivalence
   PASS grade-early
   PASS lp-function
   PASS lp-layout
   PASS lp-equivalence
   PASS lp-early
   PASS lp-lockstep
   15 passed, 0 failed

It stays under the 30 minutes that CI is held to, and two minutes over the
20 minutes it aims at.

6 What was not run
==================

* The mutants of ``btr_lp`` that survive the locked bench are those of run
  23 (record of runs 21 to 24, Section 4); no test was added, since the
  bench is locked.
* Density, dynamic drop, SRAM internals and the other items of the
  integration notes, Section 13, are as listed there.
