.. ======================================================================
.. 2026-12-25_release_1.3.rst : release 1.3, runs 28 and 29
.. ======================================================================

=================================================
Release 1.3: runs 28 and 29
=================================================

1 Release
=========

Release 1.3 is commit 3e4f2c2. It adds the functional ECO ``btr_fe`` to the
released levels ``btr``, ``btr_eco``, ``btr_150`` and ``btr_lp`` of release
1.2: the register ``MISSES`` as a patch set on the frozen RTL, its bench as
a patch set on a copy of the locked bench, the scripted ECO of
``btr_eco``'s routed database with spare cells, its sign-off configuration,
own checks, lock-step check, views and CI steps. It also adds the extra
bench and the proofs of the surviving mutants of ``btr_lp``. The RTL, flow
and constraints of the released levels build the same netlists, DEFs and
GDS as release 1.2 (Section 3).

Run 28 was the release call: one ``make signoff`` that built and signed off
all five levels from a clean checkout, with every project script. Run 29
ran ``signoff run --release`` of each level on that build.

2 Run 28: make signoff from a clean checkout of 3e4f2c2
=======================================================

Run 28 was one ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12`` in a
fresh worktree of 3e4f2c2 beside the lock folder, with an empty build
folder and an empty ``HOME``. It began at 07:00:37 and ended at 09:55:29,
2 hours 55 minutes, with exit code 0. The closing lines were:

::

   SIGNOFF PASS btr: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS btr_eco: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS btr_150: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS btr_lp: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS btr_fe: 31 passed; not applicable: levels, faults, record
   signoff: build/signoff/btr/report.json verdict PASS
   signoff: build/eco/signoff/report.json verdict PASS
   signoff: build/btr_150/signoff/report.json verdict PASS
   signoff: build/btr_lp/signoff/report.json verdict PASS
   signoff: build/btr_fe/signoff/report.json verdict PASS
   signoff: every level and project check passed

The lock check ran and passed on every level. ``--record`` wrote the rows
of ``btr_fe`` to ``runs/signoff.csv`` and left those of the four released
levels unchanged. The drc check of each level ran the kit's deck with its
extra rules, clean. The ECO database of ``btr_fe`` came out byte for byte
equal to that of run 27.

Sign-off's figures of the five levels are listed below.

=================================  =========  =========  ==========  ==========  ==========
Figure                             btr        btr_eco    btr_150     btr_lp      btr_fe
=================================  =========  =========  ==========  ==========  ==========
core_clk period (ns)               8.70       8.70       6.666       8.70        8.70
Setup slack, ``func``, slow (ns)   +1.627     +1.558     +0.371      +1.689      +0.684
Setup slack, worst mode (ns)       +0.374     +0.160     +0.371      +1.689      +0.158
Hold slack, fast (ns)              +0.042     +0.094     +0.066      +0.054      +0.094
Power on the workload (mW)         53.81      54.49      70.75       37.79       54.76
Cell area (um2)                    957,729    958,600    982,641     937,403     971,764
Cells placed                       54,158     54,308     54,821      49,962      55,228
Cells after synthesis              46,298     46,298     46,945      40,937      46,939
Mutants caught, all (%)            93.3       93.3       93.3        90.0        93.3
Burst rate (cycles a burst)        384        384        384         384         384
=================================  =========  =========  ==========  ==========  ==========

``btr_fe``'s cell count and area hold its 609 spare cells. ``btr_lp``'s
mutant figure counts its extra bench, which a release run leaves out.

The project's scripts passed on every level, as in release 1.2, and on
``btr_fe``:

* the change count against ``btr_eco`` before routing (310 instances added)
  and at sign-off (311 added, none removed, resized or moved, 0.57 % of
  54,317; 296 in ``u_regs``, 8 in ``u_resamp``, 1 in ``u_sched``, 5 in the
  clock tree, 1 antenna diode), with the 609 spare cells apart, and its bad
  inputs;
* the chain description traced from the final netlist, and the scan shift
  through all nine chains (7,394 flops, chain 1 at 943), 128 bits each with
  none wrong, and the bad inputs of both;
* four-state reset of the netlist (740 core_clk and 322 cfg_clk samples,
  none unknown), hold-buffer share 0.177 %, SRAM and reset-clear paths at
  slow and fast, footprint and banned cells;
* the clock report against ``btr_eco``: mean insertion delay +0.001 ns at
  slow and 0.000 ns at fast, skew +0.000 and +0.001 ns, SRAM advance
  unchanged;
* the equivalence of the final netlist, spare cells included, with the
  patched RTL (EQUIVALENT, exit 0);
* the hand-off views and ``check-handoff-fe``, largest difference 37.1 ps
  against 50 ps;
* ``make check-lockstep-fe``: 34 runs, 17 in two states and 17 in four,
  equal outside the allowance, with 54,830 allowed samples of ``reg_rdata``
  in acknowledges of reads of 0x0E; ``make check-lockstep-fe-fail`` failed
  as it must on a wrong read at another address, on read data held past the
  acknowledge and on an allowance without its address.

3 Comparison with release 1.2
=============================

``make compare-build`` compared run 28's build with run 25's, the build of
release 1.2: the netlists and DEFs of ``btr``, ``btr_eco``, ``btr_150`` and
``btr_lp`` by sha256, their GDS record by record with the merge dates
cleared. Every file was equal, and the command exited 0:

::

   eco/btr.gds: gds_compare: equal: 7267113 records, dates cleared in 476
   btr_150/flow/btr.gds: gds_compare: equal: 7374912 records, dates cleared in 475
   btr_lp/flow/btr.gds: gds_compare: equal: 6989088 records, dates cleared in 476
   compare-build: every file equal

4 Run 29: release bars
======================

Run 29 ran ``signoff run --release -j 12`` of each level on run 28's build,
one level after the other, each with its own ``--out`` and the ``-D``
settings of its ``make`` target.

``btr_fe`` ran first, from 09:59:15 to 10:14:30, and passed the release
bars with ``record`` holding its figures to the rows that run 28 wrote:

::

   PASS  frozen       7 of 7 items passed, 229 s
   PASS  gatesim      24 of 24 items passed, 802 s
   PASS  mutants      2 of 2 items passed, 878 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS btr_fe: 32 passed; not applicable: levels, faults

The ``rtl`` check of ``btr_fe`` rests 231 of 23,733 compare points of the
peak unit's partial products on 20,000 random cycles, as the released
levels do.

The four released levels followed and passed the release bars, each with
``record`` holding every figure:

=========  ========  ========  =========================================================
Level      Began     Ended     Closing line
=========  ========  ========  =========================================================
btr_fe     09:59:15  10:14:30  SIGNOFF PASS btr_fe: 32 passed; not applicable: levels, faults
btr        10:14:30  10:29:36  SIGNOFF PASS btr: 31 passed; not applicable: frozen, levels, faults
btr_eco    10:29:36  10:45:31  SIGNOFF PASS btr_eco: 32 passed; not applicable: levels, faults
btr_150    10:45:31  11:00:01  SIGNOFF PASS btr_150: 32 passed; not applicable: levels, faults
btr_lp     11:00:01  11:16:19  SIGNOFF PASS btr_lp: 32 passed; not applicable: levels, faults
=========  ========  ========  =========================================================

At the release bars, which leave the extra benches out, the mutants check
caught 93.3 % of the draw over all logic and 80 % in control logic on
every level but ``btr_lp``, which caught 86.7 % and 80 %. Each ran the
kit's DRC deck without its extra rules, which run 28 ran in full.

5 Further checks
================

After run 28, the release call ran ``make check-mutant-proofs-lp`` in the
same worktree. It failed as the pending list states, with 5 of its 6
entries proved and ``lp_streaming_held`` undecided, so make did not go on
to ``check-mutant-proofs-lp-fail``, whose run in the record of the proofs
stands. ``make check-mutant-proofs-fe``, which proves the six released
survivors on ``btr_fe``'s RTL, was added after the release commit, in
e64af38, and passed 6 of 6 on the same RTL.

6 Continuous integration
========================

``.ci/run`` ran twice in a fresh clone with an empty ``HOME``, at the
lowest priority beside the release runs. On 3e4f2c2, beside run 28, it took
26 minutes and failed one of 20 steps: the bad input of the change count
read its log from the check's default folder while CI had given the check
a folder of its own. Commit 3b735a1 reads the log where the check writes
it. On 2cc983a, beside run 29, all 20 steps passed in 38 minutes. The steps
of the functional ECO took 3.5 minutes when run alone. No run was timed on
an idle machine.

