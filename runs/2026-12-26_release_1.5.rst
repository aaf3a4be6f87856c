.. ======================================================================
.. 2026-12-26_release_1.5.rst : release 1.5, runs 39 and 40
.. ======================================================================

=================================================
Release 1.5: runs 39 and 40
=================================================

1 Release
=========

Release 1.5 is commit 18993f0. It holds the RTL whose ingest unit was
mended in commit 278b08f: a buffer abandoned on one beat is offered to a
window on the next beat, and a beat with both ``chn_sob`` and ``chn_eob``
restarts its tracker and then stops it. Every level was laid out again on
that RTL with release 1.0's pins, outline and keep-out, ``btr_lp`` with the
released register tree options of commit 404b8f5. The released bench is
the lock's, whose model frees an abandoned buffer from the next beat, and
the two ingest cases run as a cases patch on a copy of it.

Run 39 was the release call's ``make signoff``: one call that built and
signed off all six levels from a clean checkout of 18993f0, with every
project script, and ended with exit code 0 (Run 39: make signoff of the
mended RTL, all levels). Run 40 ran sign-off's release bars on each level
of that build.

2 Run 40: the release bars
==========================

Run 40 ran ``signoff run --release -j 12`` in a worktree of 18993f0 beside
the lock folder, on run 39's build, one level after the other, each with
its own ``--out`` and the ``-D`` settings that ``make signoff`` gives the
level, and an empty ``HOME``:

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
   signoff run signoff/btr_fe.toml --release -j 12 --out build/release/btr_fe \
       -D syn=build/btr_fe/syn -D fe=build/btr_fe/eco -D kit=build/btr_fe/kit \
       -D handoff=build/btr_fe/handoff -D base=build/eco
   signoff run signoff/btr_mo.toml --release -j 12 --out build/release/btr_mo \
       -D syn=build/btr_mo/syn -D mo=build/btr_mo/eco -D kit=build/btr_mo/kit \
       -D handoff=build/btr_mo/handoff -D base=build/btr_fe/eco

Every level passed the release bars and exited 0. The ``lock`` check
passed on each, and ``record`` held every figure to the rows of
``runs/signoff.csv`` at 18993f0, which runs 37 and 38 wrote.

=========  ========  ========  ==========================================================
Level      Began     Ended     Closing line
=========  ========  ========  ==========================================================
btr        16:20:09  16:35:27  SIGNOFF PASS btr: 31 passed; not applicable: frozen, levels, faults
btr_eco    16:35:27  16:50:12  SIGNOFF PASS btr_eco: 32 passed; not applicable: levels, faults
btr_150    16:50:12  17:04:47  SIGNOFF PASS btr_150: 32 passed; not applicable: levels, faults
btr_lp     17:04:47  17:22:04  SIGNOFF PASS btr_lp: 32 passed; not applicable: levels, faults
btr_fe     17:22:04  17:37:57  SIGNOFF PASS btr_fe: 32 passed; not applicable: levels, faults
btr_mo     17:37:57  17:52:20  SIGNOFF PASS btr_mo: 32 passed; not applicable: levels, faults
=========  ========  ========  ==========================================================

The closing lines of ``btr_mo``:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       8 of 8 items passed, 272 s
   PASS  gatesim      24 of 24 items passed, 757 s
   PASS  drc          3 of 3 items passed, 798 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 841 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS btr_mo: 32 passed; not applicable: levels, faults

At the release bars, which leave the extra benches out, the mutants check
caught 93.3 % of the draw over all logic and 80 % in control logic on
every level but ``btr_lp``, which caught 86.7 % and 80 %, as in release
1.3. Each level ran the kit's DRC deck without its extra rules, which run
39 ran in full on every level. Every other figure of the six reports
equals run 39's but the simulation time.

3 Figures
=========

The figures of release 1.5 are those of run 39, listed in its record
(Run 39: make signoff of the mended RTL, all levels, Section 2), in the
README and in the measured results.

4 Changes after the release
===========================

Commits after 18993f0 up to this record change the run records, the
README, the measured results, the integration notes, the releases and one
layout picture, and commit e9bef37 corrects two statements of the
interface description: the ``STATUS`` buffer bits follow the buffers one
core_clk cycle late, and the first request after a cfg reset has a bound.
The lock-step checks read that description for its section headings
alone, which are unchanged.

Later commits, which are not part of release 1.5, change CI, project
checks and the make recipes of the patched copies, but no RTL, bench,
constraint, layout script or sign-off configuration: CI
runs in three lanes (a058208, 0953e4a), the lock-step checks and the SRAM
enable check of ``btr_lp`` run the two ingest cases (7cbfada), and the
patched copies of the RTL and the bench are patched in a folder of each
call's own (0953e4a). The measured results list what ran of them.

5 What was not run
==================

CI of 18993f0 passed 25 of 25 steps beside run 39 and alone (Oujda-BTR
releases, Section 3). It was not run again for run 40.
