.. ======================================================================
.. 2026-12-24_run12_signoff.rst : make signoff from a clean checkout, run 12
.. ======================================================================

=========================================================
Run 12: make signoff from a clean checkout of 42fdc45
=========================================================

Commit 42fdc45 holds every change since release 1.0: the taint proofs of
the four surviving mutants that were open at the release, so that
``make check-mutant-proofs`` proves all six, and their records. It changes
nothing that synthesis or the layout reads. It was cloned into a new
folder, its ``build/`` link pointed at a new, empty folder, and
``make signoff SIGNOFF_ARGS=--record`` was called once, with an empty
home folder. The call synthesized the RTL, ran the layout to GDS, wrote
the hand-off views, signed off ``btr``, ran the floorplan, scan, path and
own checks, made the kit-update ECO, signed off ``btr_eco`` with the ECO's
own checks, wrote the views of both databases again with sign-off's
parasitics, and ran the hand-off check, the abstract and hand-off
bad-input tests, the runs at 48 and 96 lanes, the own checks' bad-input
tests and the mutant proofs with their bad-input tests. It took 89 minutes
48 seconds of wall time (03:40 to 05:10), ended with
``signoff: every level and project check passed`` and exit status 0, and
left the working tree unchanged (``git status`` clean).

``--record`` wrote the 14 main figures of each level to
``runs/signoff.csv``, and the file came out byte for byte as committed
from runs 6 and 7: setup slack +0.374 ns, the worst of every mode and
corner (shift), and +0.160 ns on the ECO; hold +0.042 ns and +0.094 ns;
46,298 cells after synthesis; power 53.8 mW and 54.5 mW; die area
3,153,227.6 um2 on both levels, within the goal of 3,153,100 to
3,153,300 um2, which passed among the goals. The slack check's own
figures give func setup at the slow corner +1.628 ns and +1.558 ns on the
ECO, as in run 10. The netlists and DEF files of run 10 were not kept on this
machine, so they were not compared byte for byte with those of run 12.

Closing lines of ``btr``:

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    6 of 6 items passed, 35 s
   PASS  antenna      1 of 1 items passed, 53 s
   PASS  equiv        6 of 6 items passed, 227 s
   PASS  grid         7 of 7 items passed, 240 s
   PASS  crossings    7 of 7 items passed, 244 s
   PASS  electrical   19 of 19 items passed, 414 s
   PASS  parasitics   3 of 3 items passed, 415 s
   PASS  corners      12 of 12 items passed, 416 s
   PASS  slack        39 of 39 items passed, 416 s
   PASS  coverage     3 of 3 items passed, 618 s
   PASS  lvs          12 of 12 items passed, 631 s
   PASS  clocks       16 of 16 items passed, 688 s
   PASS  constrained  19 of 19 items passed, 688 s
   PASS  exceptions   3 of 3 items passed, 688 s
   PASS  sdc          23 of 23 items passed, 689 s
   PASS  routing      6 of 6 items passed, 757 s
   PASS  placement    3 of 3 items passed, 765 s
   PASS  power        4 of 4 items passed, 786 s
   PASS  macros       15 of 15 items passed, 844 s
   PASS  bench        16 of 16 items passed, 957 s
   PASS  rtl          7 of 7 items passed, 1069 s
   PASS  ir           2 of 2 items passed, 1238 s
   PASS  gatesim      24 of 24 items passed, 1386 s
   PASS  mutants      2 of 2 items passed, 1561 s
   PASS  drc          3 of 3 items passed, 2084 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS btr: 30 passed; not applicable: frozen, levels, faults, record

Closing lines of ``btr_eco``:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  placement    3 of 3 items passed, 38 s
   PASS  structure    6 of 6 items passed, 41 s
   PASS  crossings    7 of 7 items passed, 164 s
   PASS  antenna      1 of 1 items passed, 261 s
   PASS  equiv        6 of 6 items passed, 277 s
   PASS  grid         7 of 7 items passed, 300 s
   PASS  frozen       5 of 5 items passed, 336 s
   PASS  bench        16 of 16 items passed, 465 s
   PASS  parasitics   3 of 3 items passed, 516 s
   PASS  electrical   19 of 19 items passed, 516 s
   PASS  slack        39 of 39 items passed, 517 s
   PASS  corners      15 of 15 items passed, 517 s
   PASS  lvs          12 of 12 items passed, 772 s
   PASS  routing      6 of 6 items passed, 849 s
   PASS  clocks       16 of 16 items passed, 1055 s
   PASS  constrained  19 of 19 items passed, 1055 s
   PASS  exceptions   3 of 3 items passed, 1055 s
   PASS  sdc          23 of 23 items passed, 1055 s
   PASS  macros       15 of 15 items passed, 1070 s
   PASS  power        4 of 4 items passed, 1114 s
   PASS  ir           2 of 2 items passed, 1386 s
   PASS  rtl          7 of 7 items passed, 1405 s
   PASS  coverage     3 of 3 items passed, 1549 s
   PASS  gatesim      24 of 24 items passed, 1703 s
   PASS  mutants      2 of 2 items passed, 2055 s
   PASS  drc          3 of 3 items passed, 2234 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS btr_eco: 31 passed; not applicable: levels, faults, record
       PATHS_NETLIST=build/eco/btr.v PATHS_SIGNOFF=build/eco/signoff \

The project's scripts in the same call gave these verdicts. The lines with
FAIL that the call also printed come from the bad-input tests, each of
which then reported its input rejected.

::

   check_floorplan: 11 checks passed on build/flow/floorplan.def
   check_floorplan: 11 checks passed on build/flow/place.def
   check_floorplan: broken layout rejected with every planted fault
   scan_shift: 9 chains, 7361 flops, netlist build/flow/btr.v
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
   scan_shift: 9 chains, 7361 flops, netlist build/eco/btr.v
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
   mutant_proof: PASS: 6 of 6 as expected
   mutant_proof: bad input rejected
   mutant_taint: bad input rejected
   mutant_lemma: bad input rejected

``make check-lanes`` printed BENCH PASS for all 14 of its runs, seven at
48 lanes and seven at 96. The hand-off check compared the ECO database's
Liberty views with flat timing of its netlist and SPEF: the largest
difference was 35.7 ps, within the tolerance of 50 ps, as in run 10.

Not run: ``signoff run --release`` on this build. Run 11's release runs
stand on the build of run 10.
