.. ======================================================================
.. 2026-12-23_clean_signoff.rst : make signoff from a clean checkout
.. ======================================================================

=====================================================
Runs 8 and 9: make signoff from a clean checkout
=====================================================

1 Run 8
=======

Commit def8c97 was cloned into a new folder, its ``build/`` link pointed at
an empty folder, and ``make signoff`` was called once with an empty HOME.
The call synthesized the RTL, ran the layout to GDS, wrote the hand-off
views, signed off ``btr``, ran the own checks, made the kit-update ECO,
signed off ``btr_eco`` with the ECO's own checks, and wrote both databases'
views again with sign-off's parasitics. It took 57 minutes of wall time and
ended with ``signoff: frozen verdict PASS`` and exit status 0.

The netlist, the final DEF and the ECO DEF are byte for byte those of runs
6 and 7, so every figure of those runs stands for run 8 too. Both levels
passed with the die-area goal of the locked limits (3,153,227.6 um2 within
3,153,100 to 3,153,300) among their goals. The closing report lines of both
levels are listed below.

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    6 of 6 items passed, 32 s
   PASS  antenna      1 of 1 items passed, 50 s
   PASS  placement    3 of 3 items passed, 86 s
   PASS  equiv        6 of 6 items passed, 151 s
   PASS  crossings    7 of 7 items passed, 249 s
   PASS  bench        16 of 16 items passed, 499 s
   PASS  grid         7 of 7 items passed, 609 s
   PASS  parasitics   3 of 3 items passed, 636 s
   PASS  electrical   19 of 19 items passed, 636 s
   PASS  corners      12 of 12 items passed, 636 s
   PASS  slack        39 of 39 items passed, 636 s
   PASS  lvs          12 of 12 items passed, 705 s
   PASS  routing      6 of 6 items passed, 707 s
   PASS  constrained  19 of 19 items passed, 787 s
   PASS  clocks       16 of 16 items passed, 787 s
   PASS  exceptions   3 of 3 items passed, 787 s
   PASS  sdc          23 of 23 items passed, 787 s
   PASS  power        4 of 4 items passed, 826 s
   PASS  macros       15 of 15 items passed, 830 s
   PASS  coverage     3 of 3 items passed, 844 s
   PASS  ir           2 of 2 items passed, 905 s
   PASS  gatesim      24 of 24 items passed, 1214 s
   PASS  rtl          7 of 7 items passed, 1291 s
   PASS  mutants      2 of 2 items passed, 1422 s
   PASS  drc          3 of 3 items passed, 1681 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS btr: 30 passed; not applicable: frozen, rebuilt, levels, faults

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  placement    3 of 3 items passed, 29 s
   PASS  structure    6 of 6 items passed, 30 s
   PASS  antenna      1 of 1 items passed, 47 s
   PASS  grid         7 of 7 items passed, 57 s
   PASS  equiv        6 of 6 items passed, 87 s
   PASS  crossings    7 of 7 items passed, 130 s
   PASS  frozen       5 of 5 items passed, 176 s
   PASS  parasitics   3 of 3 items passed, 268 s
   PASS  electrical   19 of 19 items passed, 269 s
   PASS  corners      15 of 15 items passed, 270 s
   PASS  slack        39 of 39 items passed, 270 s
   PASS  exceptions   3 of 3 items passed, 540 s
   PASS  constrained  19 of 19 items passed, 540 s
   PASS  clocks       16 of 16 items passed, 540 s
   PASS  sdc          23 of 23 items passed, 540 s
   PASS  bench        16 of 16 items passed, 591 s
   PASS  routing      6 of 6 items passed, 664 s
   PASS  lvs          12 of 12 items passed, 667 s
   PASS  power        4 of 4 items passed, 693 s
   PASS  ir           2 of 2 items passed, 776 s
   PASS  rtl          7 of 7 items passed, 939 s
   PASS  coverage     3 of 3 items passed, 964 s
   PASS  macros       15 of 15 items passed, 1016 s
   PASS  gatesim      24 of 24 items passed, 1196 s
   PASS  mutants      2 of 2 items passed, 1433 s
   PASS  drc          3 of 3 items passed, 1585 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS btr_eco: 31 passed; not applicable: rebuilt, levels, faults

The own checks of the call gave these verdicts:

::

   scan_shift: PASS
   xprop: PASS on RTL
   xprop: PASS on build/flow/btr.v
   hold_buffers: PASS
   clock_report: PASS
   eco_changes: PASS
   eco_changes: bad input rejected with every planted fault
   eco_changes: missing input rejected

Run 8 predates the committed views and the longer chain of checks in
``make signoff``, so its ``rebuilt`` check had nothing to judge, and the
floorplan check, the path check, the hand-off check and the lane runs were
not part of the call. Those ran on their own on the same databases: the
path check on both databases (every group positive), the own checks of the
ECO database, ``make check-handoff`` on the ECO views (worst view against
flat difference 35.7 ps at slow, within 50 ps), sign-off's ``rebuilt``
check on both levels (4 of 4 and 5 of 5 items) and ``make check-lanes``
(14 of 14 runs).

2 Run 9
=======

Run 9 is the same call on a clean checkout of commit ef1fc01, with the
committed views, the ``rewrite`` run and the full chain of own checks,
with ``SIGNOFF_ARGS=--record``. A first attempt on commit b560742 was
stopped after the continuous-integration run of that commit failed
sign-off's design check (``bench/runs: 13 runs (at most 12)``); the
directed run then moved to an extra run of the bench.

The call took 68 minutes 49 seconds and ended with exit status 0. Both
levels gave SIGNOFF PASS with ``rebuilt`` and the die-area goal passed,
and every own check passed, each bad-input test rejecting its input:

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    6 of 6 items passed, 26 s
   PASS  placement    3 of 3 items passed, 42 s
   PASS  crossings    7 of 7 items passed, 73 s
   PASS  antenna      1 of 1 items passed, 139 s
   PASS  equiv        6 of 6 items passed, 277 s
   PASS  parasitics   3 of 3 items passed, 536 s
   PASS  electrical   19 of 19 items passed, 536 s
   PASS  slack        39 of 39 items passed, 537 s
   PASS  corners      12 of 12 items passed, 537 s
   PASS  lvs          12 of 12 items passed, 543 s
   PASS  routing      6 of 6 items passed, 824 s
   PASS  bench        16 of 16 items passed, 842 s
   PASS  grid         7 of 7 items passed, 883 s
   PASS  coverage     3 of 3 items passed, 916 s
   PASS  power        4 of 4 items passed, 955 s
   PASS  constrained  19 of 19 items passed, 1008 s
   PASS  clocks       16 of 16 items passed, 1008 s
   PASS  exceptions   3 of 3 items passed, 1008 s
   PASS  sdc          23 of 23 items passed, 1008 s
   PASS  rtl          7 of 7 items passed, 1097 s
   PASS  ir           2 of 2 items passed, 1209 s
   PASS  macros       15 of 15 items passed, 1224 s
   PASS  gatesim      24 of 24 items passed, 1301 s
   PASS  mutants      2 of 2 items passed, 1469 s
   PASS  drc          3 of 3 items passed, 1722 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS btr: 30 passed; not applicable: frozen, levels, faults, record

::

   FAIL  keep-out holds 1 cells or rows, 0 supply shapes and 0 routed nets
   FAIL  u_bufbank.g_buf[3].u_sram.u_macro off the site and row grid
   FAIL  u_bufbank.g_buf[3].u_sram.u_macro is R0, the south strip wants MX
   FAIL  u_bufbank.g_buf[3].u_sram.u_macro is not on the south edge
   FAIL  chn_valid on the east edge, planned west
   FAIL  1 supply pins of cells and macros unconnected
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    6 of 6 items passed, 30 s
   PASS  placement    3 of 3 items passed, 164 s
   PASS  grid         7 of 7 items passed, 203 s
   PASS  crossings    7 of 7 items passed, 211 s
   PASS  equiv        6 of 6 items passed, 279 s
   PASS  parasitics   3 of 3 items passed, 360 s
   PASS  electrical   19 of 19 items passed, 361 s
   PASS  slack        39 of 39 items passed, 361 s
   PASS  corners      15 of 15 items passed, 361 s
   PASS  frozen       5 of 5 items passed, 422 s
   PASS  lvs          12 of 12 items passed, 428 s
   PASS  routing      6 of 6 items passed, 528 s
   PASS  bench        16 of 16 items passed, 739 s
   PASS  clocks       16 of 16 items passed, 744 s
   PASS  exceptions   3 of 3 items passed, 744 s
   PASS  constrained  19 of 19 items passed, 744 s
   PASS  sdc          23 of 23 items passed, 744 s
   PASS  power        4 of 4 items passed, 762 s
   PASS  antenna      1 of 1 items passed, 783 s
   PASS  ir           2 of 2 items passed, 841 s
   PASS  macros       15 of 15 items passed, 848 s
   PASS  coverage     3 of 3 items passed, 857 s
   PASS  rtl          7 of 7 items passed, 1111 s
   PASS  gatesim      24 of 24 items passed, 1182 s
   PASS  mutants      2 of 2 items passed, 1605 s
   PASS  drc          3 of 3 items passed, 1830 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS btr_eco: 31 passed; not applicable: levels, faults, record

::

   check_floorplan: broken layout rejected with every planted fault
   scan_shift: PASS (frozen and ECO)
   xprop: PASS on RTL, build/flow/btr.v and build/eco/btr.v
   hold_buffers: PASS (frozen and ECO)
   clock_report: PASS (frozen and ECO)
   sram_paths: PASS at slow and fast (frozen and ECO); bad input rejected
   eco_changes: PASS; bad input rejected with every planted fault
   check-abstract: broken abstract rejected with all four planted faults
   check_handoff: PASS; broken views rejected with both planted faults
   check-lanes: 14 of 14 runs BENCH PASS at 48 and 96 lanes
   signoff: every level and project check passed

The figures equal those of runs 6 to 8, so ``runs/signoff.csv`` was left
as it was.

3 Not run
=========

``signoff run --release`` was not run on either level.
