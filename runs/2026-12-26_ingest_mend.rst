.. ======================================================================
.. 2026-12-26_ingest_mend.rst : ingest mend, new layouts of every level
.. ======================================================================

==============================================
Ingest mend and new layouts, runs 35 to 38
==============================================

1 Faults and mend
=================

Two faults of the ingest unit were found with legal input at the ports.
Both lie in the RTL that every level shares, and no ECO patch touches them.

* A window that opened on the beat after an abandon was dropped when the
  abandoned buffer was the only free one. The abandon is registered into
  ``abandon_mask``, and the scheduler ORs that mask into ``buf_free`` a
  cycle later, while ingest chose its buffer from ``buf_free`` alone. The
  buffer was offered only on the second beat after the abandoning one,
  against plan Section 4.1, which frees it at once.
* A beat with both ``chn_sob`` and ``chn_eob`` restarted its tracker and
  left it running, because the superframe end was decoded as
  ``beat_hit && !beat_sob && beat_eob``. The carrier's later beats then
  opened windows and sent bursts before the next ``chn_sob``.

Commit 278b08f takes ``abandon_mask`` into the free choice
(``free_now = (buf_free | abandon_mask) & ~claimed``) and decodes the end
from every eob beat of the carrier, so the stop wins over the restart on
such a beat. The scheduler's assertion that an allocated buffer is free
still holds, since ``buf_free`` has taken the mask by the cycle in which the
allocation reaches it. The power derivative's patch of ``btr_ingest`` applies
unchanged on top, and the patches of ``btr_fe`` and ``btr_mo`` do not touch
the unit.

2 Tests
=======

The locked bench stays as released. Two cases and a model change are
patches in ``tests/ingest``, which make applies to a copy for ``btr``,
``btr_eco``, ``btr_150`` and ``btr_lp`` (``make ingest-bench``) and which
join the bench chain of ``btr_fe`` and so of ``btr_mo``. Each level's
sign-off runs both cases as further runs of its bench. The model frees an
abandoned window's buffer exactly from the next beat and stops the tracker
after a beat with both flags. The released model takes such a beat as a
restart alone, which no case of the locked bench sends.

``abandon_free`` holds five undetected bursts behind a stalled
demodulator stream, abandons the sixth buffer's window with an eob beat
and opens another carrier's window on the next beat. ``single_beat_frame``
sends a beat with both flags on carrier 0, once with the tracker stopped
and once with a window open, each followed by beats past both windows'
starts. ``make check-ingest-cases`` runs both on every level's RTL at four
seeds, and ``make check-ingest-cases-fail`` puts each fault back into the
base RTL and the three patched copies and requires its case to fail.

::

   check-ingest-cases: PASS: 48 runs of 2 cases on 6 levels (12 s)
   check-ingest-cases-fail: PASS: all 32 faulty runs failed with the expected line (10 s)

With a fault put back, ``abandon_free`` reports ``MISMATCH DROPS expected
00000001, seen 00000002`` and ``single_beat_frame`` reports ``MISMATCH
dmd_valid with no burst expected``. The twelve runs of the released bench
and the rewrite run pass on the mended RTL unchanged.

3 Layouts
=========

Every level was laid out again, each in its own way: ``btr``, ``btr_150``
and ``btr_lp`` by new runs of the flow, ``btr_eco`` by the kit-update ECO
on the new ``btr``, ``btr_fe`` by the functional ECO on the new
``btr_eco`` and ``btr_mo`` by the metal-only ECO on the new ``btr_fe``. The
outline, keep-out and SRAM places come from the frozen outline file as
before.

Run 35, the first layout of ``btr`` from the mended RTL, moved its signal
pins, because the flow placed them by the order of the first placement.
Sign-off's timing group passed on it (setup +1.341 ns, hold +0.060 ns).
The grade and the derivative take their pins from the released abstract
in ``views/btr``, so a moved ``btr`` would have moved every level's pins
away from release 1.0's. Commit 5c2454a gives ``btr`` the released pins
too, and ``flow/pins.tcl``, which placed them for release 1.0, is no longer
sourced. It stays in the tree and runs at b9ddbfd (release 1.4).

Run 36 built all six levels with the released pins in the work build and
wrote their views (commit eeac3ab). All 203 pin shapes equal release
1.4's. The flow's own figures are listed below.

==========================  ===========  ===========  ===========  ===========  ===========  ===========
Figure (flow)               btr          btr_eco      btr_150      btr_lp       btr_fe       btr_mo
==========================  ===========  ===========  ===========  ===========  ===========  ===========
Cells after synthesis       46,181       46,181       47,300       40,961       46,572       47,168
Setup WNS, core_clk, slow   +1.820 ns    +1.730 ns    +0.380 ns    +1.670 ns    +1.520 ns    +1.510 ns
Hold WNS, core_clk, fast    +0.060 ns    +0.090 ns    +0.020 ns    +0.070 ns    +0.090 ns    +0.090 ns
Changes against the base    -            169 (0.31 %) -            -            309 added    7 spares, 21 nets
==========================  ===========  ===========  ===========  ===========  ===========  ===========

4 Run 37: make signoff from a clean checkout
============================================

Run 37 was one ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12`` in a
fresh worktree of eeac3ab beside the lock folder, with an empty build
folder and an empty ``HOME``. It began at 03:31:55 and ended at 08:32:45
with exit code 2. The DEFs and netlists of ``btr``, ``btr_eco``,
``btr_150``, ``btr_fe`` and ``btr_mo`` are equal by sha256 to those of run
36 in the work build. The closing lines were:

::

   SIGNOFF PASS btr: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS btr_eco: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS btr_150: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS btr_lp: 31 passed; not applicable: levels, faults, record
   signoff: FAIL: signoff-lp
   SIGNOFF PASS btr_fe: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS btr_mo: 31 passed; not applicable: levels, faults, record
   signoff: build/signoff/btr/report.json verdict PASS
   signoff: build/eco/signoff/report.json verdict PASS
   signoff: build/btr_150/signoff/report.json verdict PASS
   signoff: build/btr_lp/signoff/report.json verdict PASS
   signoff: build/btr_fe/signoff/report.json verdict PASS
   signoff: build/btr_mo/signoff/report.json verdict PASS
   make: *** [Makefile:307: signoff] Error 1

Every project check of the other five levels passed, with the lock-step
checks, the ingest cases and their bad inputs, the power reports, the
hand-off checks and the mutant proofs (6 of 6 on ``btr``). The two checks
that failed were those of ``btr_lp`` below.

Sign-off's figures of the six levels are listed below, ``btr_lp``'s from
run 38 (Section 5).

=================================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                             btr         btr_eco     btr_150     btr_lp      btr_fe      btr_mo
=================================  ==========  ==========  ==========  ==========  ==========  ==========
core_clk period (ns)               8.70        8.70        6.666       8.70        8.70        8.70
Setup slack, ``func``, slow (ns)   +1.896      +1.855      +0.378      +1.930      +1.568      +1.564
Setup slack, worst mode (ns)       +1.896      +1.855      +0.378      +1.930      +0.843      +0.845
Hold slack, fast (ns)              +0.057      +0.091      +0.032      +0.062      +0.091      +0.091
Power on the workload (mW)         54.50       55.22       71.22       38.49       55.47       55.43
Cell area (um2)                    958,101     958,633     987,309     937,246     971,753     971,753
Cells placed                       54,174      54,270      55,519      49,320      55,188      55,188
Cells after synthesis              46,172      46,172      47,291      40,952      46,563      47,159
Mutants caught, all (%)            93.3        93.3        93.3        93.3        93.3        93.3
Burst rate (cycles a burst)        384         384         384         384         384         384
=================================  ==========  ==========  ==========  ==========  ==========  ==========

The sign-off command passed ``btr_lp`` in run 37 (31 passed), but two of
the project's checks of ``make signoff-lp`` failed. ``check-clocks-lp``
found the routed tree outside its bounds against ``btr_eco``:

::

   clock_report: FAIL: slow: u_bufbank.g_buf[0].u_sram.u_macro/A_CLK is 1.040 ns ahead of the registers, outside 1.05 to 1.35 ns
   clock_report: FAIL: slow: u_bufbank.g_buf[1].u_sram.u_macro/A_CLK is 1.037 ns ahead of the registers, outside 1.05 to 1.35 ns
   clock_report: FAIL: slow: u_uw.u_sram.u_macro/A_CLK is 1.041 ns ahead of the registers, outside 1.05 to 1.35 ns
   clock_report: FAIL: slow: core_clk skew 0.331 ns, +0.198 ns off btr_eco's 0.133 ns, over 0.10 ns
   clock_report: FAIL: slow: core_clk mean SRAM advance 1.071 ns, -0.181 ns off btr_eco's 1.251 ns, over 0.10 ns

``check-sram-enables-lp`` ran every extra bench's plusargs on its
monitored top, which holds the locked bench's cases but not the ingest
cases of the patched copy, so those two runs failed as unknown tests.
Commit acf4c96 leaves out the runs of benches built on a patched copy and
prints them. The check then passed on the same RTL, 15 runs with every SRAM
count equal, and its two bad inputs were still rejected.

5 Run 38: the clock tree of btr_lp
==================================

The register tree of ``btr_lp`` had leaves of ``buf_4``, which took about
11 % off the tree's estimated power when the derivative was first laid
out. On the layout of the mended RTL its skew reached 0.331 ns at slow. At
the flow's extraction, the 1 % earliest and the 1 % latest registers take
0.12 ns of the 0.330 ns, the latest being lane registers of lane group 1. Three layouts of the derivative were tried
in folders of their own, judged by the clock check at the flow's
extraction, which read 0.330 ns where sign-off's read 0.331 ns.

===========================================  ========  ============  ===========  =============
Register tree (SRAM aim, padding aim)        Skew      Insertion     SRAM mean    SRAM window
===========================================  ========  ============  ===========  =============
Run 37, buf_4 leaves (1.12, 2.55 ns)         0.330     -0.088        -0.180       3 pins under
buf_4 leaves, max skew 0.08 (1.22, 2.65 ns)  0.301     +0.091        +0.017       met
Released options (1.22, 2.60 ns)             0.202     +0.040        +0.067       3 pins over
Released options (1.12, 2.60 ns), run 38     0.203     +0.030        -0.074       met
===========================================  ========  ============  ===========  =============

Skew, insertion delay and SRAM advance are given in ns at slow, the last
three against ``btr_eco``, with a bound of 0.10 ns each. A try with the
tree builder's level balancing changed nothing, as the builder reported.
Commit 404b8f5 takes the released options for the register tree and pads
its root to 2.60 ns, and ``btr`` and ``btr_150`` build byte-equal
databases with it.

Run 38 was ``make signoff-lp LP_SIGNOFF_ARGS=--record SIGNOFF_CORES=12`` on
that layout in the work build at commit 6734c1e, after run 37's last
sign-off. It ran from 07:56:06 at commit cb6a123, whose flow and views are those of
6734c1e. Sign-off gave ``SIGNOFF PASS btr_lp: 31 passed`` with func setup
+1.930 ns at slow, hold +0.062 ns, 38.49 mW on the workload against the
46.0 mW target and an IR drop of 0.049 %. The clock check could not run in
that call, because the work build held no sign-off extraction of
``btr_eco``, and a check that cannot run fails. It was run next with run
37's extraction of the same ``btr_eco`` database and passed, and so did
its bad input:

::

   figure                      corner     here    btr_eco   change
   mean insertion delay        slow      2.272      2.246   +0.026
   skew                        slow      0.203      0.133   +0.070
   mean SRAM advance           slow      1.181      1.251   -0.070
   clock_report: PASS

``make signoff-lp`` therefore reported its clock check and that check's
bad input as failed, and ended at 08:36:57 with exit code 2. Every other
check of the call passed: floorplan, footprint, banned cells, scan shift,
four-state reset, hold buffers (0.246 %), paths, the equivalence of the
placed and final netlists, SRAM enables, the hand-off check and the
mutant proofs of ``btr_lp`` (5 of 5), each bad input rejected.

6 What was not run
==================

The release bars, ``signoff run --release``, were not run on any level of
these layouts, so they are not a release. ``make compare-build`` has no
reference for them. CI of eeac3ab ran at the lowest priority beside run 37
and passed 25 of 25 steps in 42 minutes (Oujda-BTR releases, Section 3).
It was not timed alone. The btr_lp layout of run 38 was built and signed
off in the work build, not from a clean checkout, and its other steps of
``make signoff`` (lock-step, power reports) ran in run 37 on the layout it
replaced.
