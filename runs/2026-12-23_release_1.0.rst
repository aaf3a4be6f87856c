.. ======================================================================
.. 2026-12-23_release_1.0.rst : release 1.0 of btr and btr_eco
.. ======================================================================

=====================================================
Release 1.0: runs 10 and 11 on commit a30dd69
=====================================================

Release 1.0 is commit a30dd69. Run 10 is one ``make signoff`` from a clean
checkout of it, and run 11 is ``signoff run --release`` of both levels on
the build that run 10 left. Commits after a30dd69 add this record and the
README's status, and change nothing that the build reads.

1 Run 10: make signoff
======================

Commit a30dd69 was cloned into a new folder, its ``build/`` link pointed at
an empty folder, and ``make signoff`` was called once. The call
synthesized the RTL, ran the layout to GDS, wrote the hand-off views,
signed off ``btr``, ran the floorplan, scan, path and own checks, made the
kit-update ECO, signed off ``btr_eco`` with the ECO's own checks, wrote the
views of both databases again with sign-off's parasitics, and ran the
hand-off check, the abstract and hand-off bad-input tests, the runs at 48
and 96 lanes, the own checks' bad-input tests and the mutant proofs with
their bad-input test. It took 71 minutes 46 seconds of wall time, ended
with ``signoff: every level and project check passed`` and exit status 0,
and left the working tree unchanged (``git status`` clean).

The netlist, the final DEF and the ECO DEF are byte for byte those of run
9, so the figures of the README stand unchanged. The GDS files were not
compared byte for byte; sign-off's ``drc`` holds each GDS to its database.

Closing lines of ``btr``:

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    6 of 6 items passed, 28 s
   PASS  crossings    7 of 7 items passed, 66 s
   PASS  equiv        6 of 6 items passed, 154 s
   PASS  placement    3 of 3 items passed, 283 s
   PASS  antenna      1 of 1 items passed, 311 s
   PASS  grid         7 of 7 items passed, 326 s
   PASS  parasitics   3 of 3 items passed, 500 s
   PASS  electrical   19 of 19 items passed, 500 s
   PASS  corners      12 of 12 items passed, 501 s
   PASS  slack        39 of 39 items passed, 501 s
   PASS  lvs          12 of 12 items passed, 660 s
   PASS  bench        16 of 16 items passed, 715 s
   PASS  exceptions   3 of 3 items passed, 841 s
   PASS  constrained  19 of 19 items passed, 841 s
   PASS  clocks       16 of 16 items passed, 841 s
   PASS  sdc          23 of 23 items passed, 842 s
   PASS  routing      6 of 6 items passed, 999 s
   PASS  power        4 of 4 items passed, 1188 s
   PASS  coverage     3 of 3 items passed, 1328 s
   PASS  macros       15 of 15 items passed, 1328 s
   PASS  rtl          7 of 7 items passed, 1373 s
   PASS  ir           2 of 2 items passed, 1432 s
   PASS  gatesim      24 of 24 items passed, 1449 s
   PASS  mutants      2 of 2 items passed, 1647 s
   PASS  drc          3 of 3 items passed, 1669 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS btr: 31 passed; not applicable: frozen, levels, faults

Closing lines of ``btr_eco``:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  placement    3 of 3 items passed, 38 s
   PASS  structure    6 of 6 items passed, 44 s
   PASS  antenna      1 of 1 items passed, 50 s
   PASS  crossings    7 of 7 items passed, 112 s
   PASS  grid         7 of 7 items passed, 122 s
   PASS  frozen       5 of 5 items passed, 235 s
   PASS  equiv        6 of 6 items passed, 322 s
   PASS  parasitics   3 of 3 items passed, 418 s
   PASS  electrical   19 of 19 items passed, 418 s
   PASS  corners      15 of 15 items passed, 418 s
   PASS  slack        39 of 39 items passed, 418 s
   PASS  clocks       16 of 16 items passed, 878 s
   PASS  exceptions   3 of 3 items passed, 878 s
   PASS  constrained  19 of 19 items passed, 878 s
   PASS  sdc          23 of 23 items passed, 878 s
   PASS  power        4 of 4 items passed, 912 s
   PASS  coverage     3 of 3 items passed, 944 s
   PASS  lvs          12 of 12 items passed, 960 s
   PASS  routing      6 of 6 items passed, 1016 s
   PASS  bench        16 of 16 items passed, 1017 s
   PASS  macros       15 of 15 items passed, 1019 s
   PASS  rtl          7 of 7 items passed, 1228 s
   PASS  ir           2 of 2 items passed, 1383 s
   PASS  gatesim      24 of 24 items passed, 1670 s
   PASS  mutants      2 of 2 items passed, 1851 s
   PASS  drc          3 of 3 items passed, 1980 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS btr_eco: 32 passed; not applicable: levels, faults

The project's scripts in the same call gave these verdicts. The lines with
FAIL that the call also printed come from the bad-input tests, each of
which then reported its input rejected.

::

   check_floorplan: 11 checks passed on build/flow/floorplan.def
   check_floorplan: 11 checks passed on build/flow/place.def
   check_floorplan: broken layout rejected with every planted fault
   scan_shift: PASS
   xprop: PASS on RTL
   xprop: PASS on build/flow/btr.v
   hold_buffers: PASS
   clock_report: PASS
   sram_paths: PASS at slow
   sram_paths: PASS at fast
   sram_paths: bad input rejected
   eco_changes: PASS
   eco_changes: bad input rejected with every planted fault
   eco_changes: missing input rejected
   scan_shift: PASS
   xprop: PASS on RTL
   xprop: PASS on build/eco/btr.v
   hold_buffers: PASS
   clock_report: PASS
   sram_paths: PASS at slow
   sram_paths: PASS at fast
   check-abstract: broken abstract rejected with all four planted faults
   check_handoff: PASS, build/eco/handoff agrees with itself
   check_handoff: broken views rejected with both planted faults
   scan_shift: bad input rejected
   xprop: bad input rejected
   hold_buffers: bad input rejected
   clock_report: bad input rejected
   mutant_proof: PASS: 2 of 2 as expected
   mutant_proof: bad input rejected

``make check-lanes`` printed BENCH PASS for all 14 of its runs, seven at
48 lanes and seven at 96. The hand-off check compared the ECO database's Liberty views with flat
timing of its netlist and SPEF: the largest difference was 35.7 ps (input
setup at the slow corner), within the tolerance of 50 ps.

2 Run 11: the release bars
==========================

On the same build, each level was run once with ``--release``, one after
the other, each with its own output folder:

::

   signoff run signoff/btr.toml --release -j 6 --out build/release/btr \
       -D syn=build/syn -D flow=build/flow -D handoff=build/handoff
   signoff run signoff/btr_eco.toml --release -j 6 --out build/release/btr_eco \
       -D syn=build/syn -D flow=build/flow -D eco=build/eco -D kit=build/eco/kit \
       -D handoff=build/eco/handoff

A release runs every check, so ``--only`` is refused with it. The
``record`` check compared the main figures with ``runs/signoff.csv``, and
the coverage and mutants checks counted the design's own bench alone,
without the extra run ``rewrite``: lines 100 % and branches 99.8 %, and
mutants 93.3 % of all modules and 80 % of control logic, as in run 10.
The release leaves out the kit's extra DRC rules on a block of over
10,000 cells (590 rules ran, against 862 in run 10, which were clean);
sign-off prints this as a note.

Closing lines of ``btr``, in 18 minutes:

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  placement    3 of 3 items passed, 19 s
   PASS  structure    6 of 6 items passed, 31 s
   PASS  grid         7 of 7 items passed, 44 s
   PASS  antenna      1 of 1 items passed, 45 s
   PASS  equiv        6 of 6 items passed, 115 s
   PASS  parasitics   3 of 3 items passed, 184 s
   PASS  electrical   19 of 19 items passed, 186 s
   PASS  corners      12 of 12 items passed, 187 s
   PASS  slack        39 of 39 items passed, 188 s
   PASS  crossings    7 of 7 items passed, 212 s
   PASS  constrained  19 of 19 items passed, 358 s
   PASS  clocks       16 of 16 items passed, 359 s
   PASS  exceptions   3 of 3 items passed, 359 s
   PASS  sdc          23 of 23 items passed, 359 s
   PASS  lvs          12 of 12 items passed, 673 s
   PASS  drc          3 of 3 items passed, 676 s
   PASS  coverage     3 of 3 items passed, 676 s
   PASS  bench        16 of 16 items passed, 677 s
   PASS  routing      6 of 6 items passed, 753 s
   PASS  power        4 of 4 items passed, 782 s
   PASS  macros       15 of 15 items passed, 801 s
   PASS  ir           2 of 2 items passed, 885 s
   PASS  rtl          7 of 7 items passed, 946 s
   PASS  gatesim      24 of 24 items passed, 948 s
   PASS  mutants      2 of 2 items passed, 1069 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS btr: 31 passed; not applicable: frozen, levels, faults

Closing lines of ``btr_eco``, in 27 minutes:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  placement    3 of 3 items passed, 29 s
   PASS  structure    6 of 6 items passed, 38 s
   PASS  antenna      1 of 1 items passed, 52 s
   PASS  frozen       5 of 5 items passed, 176 s
   PASS  grid         7 of 7 items passed, 188 s
   PASS  equiv        6 of 6 items passed, 253 s
   PASS  parasitics   3 of 3 items passed, 287 s
   PASS  electrical   19 of 19 items passed, 288 s
   PASS  slack        39 of 39 items passed, 289 s
   PASS  corners      15 of 15 items passed, 289 s
   PASS  crossings    7 of 7 items passed, 293 s
   PASS  bench        16 of 16 items passed, 505 s
   PASS  lvs          12 of 12 items passed, 580 s
   PASS  drc          3 of 3 items passed, 787 s
   PASS  constrained  19 of 19 items passed, 855 s
   PASS  clocks       16 of 16 items passed, 855 s
   PASS  exceptions   3 of 3 items passed, 855 s
   PASS  sdc          23 of 23 items passed, 855 s
   PASS  macros       15 of 15 items passed, 863 s
   PASS  routing      6 of 6 items passed, 866 s
   PASS  power        4 of 4 items passed, 900 s
   PASS  coverage     3 of 3 items passed, 905 s
   PASS  ir           2 of 2 items passed, 991 s
   PASS  gatesim      24 of 24 items passed, 1067 s
   PASS  rtl          7 of 7 items passed, 1093 s
   PASS  mutants      2 of 2 items passed, 1208 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS btr_eco: 32 passed; not applicable: levels, faults

3 Notes that the release printed
================================

These notes of both release runs say what sign-off left out or estimated;
each stands in the README's open list or in the integration notes:

* the SRAM macros are black boxes for DRC and LVS, and density was not
  checked;
* the kit's extraction rules are nominal only, and sign-off takes max and
  min RC as their capacitance times 1.12 and 0.88;
* the rtl check rests 228 of 23,634 compare points of the peak unit's
  partial products on 20,000 random cycles, not a full proof;
* six mutants survive within the bars; two are proved to change no output
  and four are open (``runs/2026-12-23_mutant_proofs.rst``);
* the scan outputs are not compared with scan off, and mode ``shift`` was
  not searched for crossings;
* power leaves out glitch power, and IR drop is static with ideal supplies
  at the TopMetal1 pins.
