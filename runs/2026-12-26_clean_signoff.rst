.. ======================================================================
.. 2026-12-26_clean_signoff.rst : run 39, make signoff of every level
.. ======================================================================

====================================================
Run 39: make signoff of the mended RTL, all levels
====================================================

1 Run
=====

Run 39 was one ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12`` in
a fresh worktree of commit 18993f0 beside the lock folder, with an empty
build folder and an empty ``HOME``. It began at 09:33:13 and ended at
14:19:18 with exit code 0. The commit holds the mended ingest RTL of
commit 278b08f, ``btr_lp``'s register tree of commit 404b8f5 and the
released bench whose model frees an abandoned buffer from the next beat
and stops a tracker after a beat with both ``chn_sob`` and ``chn_eob``.
The ingest cases of ``tests/ingest`` are now a cases patch alone, and the
model patches of ``btr_fe`` and ``btr_mo`` apply to the new model at an
offset of 4 lines. The closing lines were:

::

   SIGNOFF PASS btr: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS btr_eco: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS btr_150: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS btr_lp: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS btr_fe: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS btr_mo: 31 passed; not applicable: levels, faults, record
   signoff: every level and project check passed
   make signoff exit 0 end 14:19:18

Every project check passed, each with its bad input rejected: scan shift,
four-state reset, hold buffers, clock reports, SRAM paths, footprint,
banned cells, hand-off views, change counts, the lock-step checks of
``btr_lp``, ``btr_fe`` and ``btr_mo`` (34 runs each), SRAM enables of
``btr_lp`` (15 runs), the power reports, the ingest cases (48 runs on six
levels, and 32 faulty runs that failed with the expected line) and the
mutant proofs (6 of 6 on ``btr``, ``btr_fe`` and ``btr_mo``, 5 of 5 on
``btr_lp``).

2 Figures
=========

``make compare-build`` against the work build found every netlist, DEF
and GDS of ``btr``, ``btr_eco``, ``btr_150``, ``btr_lp`` and ``btr_fe``
equal, and the netlist and DEF of ``btr_mo`` are equal by sha256 too. The
layouts are therefore those of runs 36 and 38, and sign-off gave the same
figures, listed below.

=================================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                             btr         btr_eco     btr_150     btr_lp      btr_fe      btr_mo
=================================  ==========  ==========  ==========  ==========  ==========  ==========
core_clk period (ns)               8.70        8.70        6.666       8.70        8.70        8.70
Setup slack, ``func``, slow (ns)   +1.896      +1.855      +0.378      +1.930      +1.568      +1.564
Setup slack, worst mode (ns)       +1.896      +1.855      +0.378      +1.930      +0.843      +0.845
Hold slack, fast (ns)              +0.057      +0.091      +0.032      +0.062      +0.091      +0.091
Power on the workload (mW)         54.50       55.22       71.22       38.49       55.47       55.43
Static IR drop (%)                 0.060       0.063       0.085       0.049       0.063       0.063
Cell area (um2)                    958,101     958,633     987,309     937,246     971,753     971,753
Cells placed                       54,174      54,270      55,519      49,320      55,188      55,188
Mutants caught, all (%)            93.3        93.3        93.3        93.3        93.3        93.3
Burst rate (cycles a burst)        384         384         384         384         384         384
=================================  ==========  ==========  ==========  ==========  ==========  ==========

The clock check of ``btr_lp``, which could not run in run 38's work build,
ran in the flow on ``btr_eco``'s sign-off extraction of the same run:

::

   figure                      corner     here    btr_eco   change
   mean insertion delay        slow      2.272      2.246   +0.026
   skew                        slow      0.203      0.133   +0.070
   mean SRAM advance           slow      1.181      1.251   -0.070
   mean insertion delay        fast      0.970      0.945   +0.025
   clock_report: PASS

3 CI
====

CI of 18993f0 ran in a fresh clone with an empty ``HOME`` at the lowest
priority beside run 39 and passed 25 of 25 steps in 2,565 s. Run alone on
the machine after run 39, it passed the same steps in 2,818 s, over the
aim of 20 minutes (Oujda-BTR releases, Section 3).

4 What was not run
==================

The release bars, ``signoff run --release``, were not run in run 39.
Run 40 ran them on its build (Release 1.5: runs 39 and 40).
