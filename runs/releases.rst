.. ======================================================================
.. releases.rst : releases of btr, CI runs and run times
.. ======================================================================

=====================
Oujda-BTR releases
=====================

1 Releases
==========

A release of the block is a commit from which one ``make signoff`` in a
clean checkout builds and signs off every level, followed by sign-off's
release bars on that build. Releases are named by commit. Release 1.5 is
the latest, and every release is listed below with the record of its runs.
It holds the layouts of the mended ingest RTL, which every level builds,
and the release bars passed on all six levels of its build. On release
1.4's build the release bars ran on ``btr_mo`` alone (its record,
Section 4).

=======  =========  ===========  =========================================  ============================================
Release  Commit     Runs         Levels                                     Record
=======  =========  ===========  =========================================  ============================================
1.5      18993f0    39 and 40    ``btr``, ``btr_eco``, ``btr_150``,         Release 1.5: runs 39 and 40
                                 ``btr_lp``, ``btr_fe``, ``btr_mo``
1.4      b9ddbfd    33           ``btr``, ``btr_eco``, ``btr_150``,         Release 1.4: run 33
                                 ``btr_lp``, ``btr_fe``, ``btr_mo``
1.3      3e4f2c2    28 and 29    ``btr``, ``btr_eco``, ``btr_150``,         Release 1.3: runs 28 and 29
                                 ``btr_lp``, ``btr_fe``
1.2      2bcfeb7    25 and 26    ``btr``, ``btr_eco``, ``btr_150``,         Release 1.2: runs 25 and 26
                                 ``btr_lp``
1.1      838c228    16 and 17    ``btr``, ``btr_eco``, ``btr_150``          Release 1.1: runs 16 and 17
1.0      a30dd69    10 and 11    ``btr``, ``btr_eco``                       Release 1.0: runs 10 and 11 on commit a30dd69
=======  =========  ===========  =========================================  ============================================

2 Release 1.3
=============

2.1 Runs 28 and 29
------------------

Run 28 was one ``make signoff`` from a clean checkout of 3e4f2c2 beside the
lock, with an empty build folder and an empty ``HOME``. It took 2 hours 55
minutes and exited 0, with every project check passed, and ``--record``
added the rows of ``btr_fe`` to ``runs/signoff.csv``. ``make compare-build``
found the netlists, DEFs and GDS of ``btr``, ``btr_eco``, ``btr_150`` and
``btr_lp`` equal to those of release 1.2. Run 29 ran ``signoff run
--release`` of each level on that build, with ``record`` holding every
figure to ``runs/signoff.csv``. Both runs gave SIGNOFF PASS on all five
levels, with the counts of passed checks below.

=========  ==============  ==============
Level      Run 28 passed   Run 29 passed
=========  ==============  ==============
btr        30              31
btr_eco    31              32
btr_150    31              32
btr_lp     31              32
btr_fe     31              32
=========  ==============  ==============

The measured results of the release are in Oujda-BTR measured results of
release 1.3, Section 2.

2.2 New since release 1.2
-------------------------

Release 1.3 adds the following to release 1.2.

* The functional ECO ``btr_fe``. It is ``btr_eco`` with the register
  ``MISSES`` at 0x0E, which holds four 8-bit counts of undetected bursts by
  carrier, taken into ``btr_eco``'s routed database by a scripted ECO
  (Oujda-BTR burst timing estimator, Section 14, and Oujda-BTR integration
  notes, Section 13, Functional ECO btr_fe). The RTL change is a patch set
  in ``eco/btr_fe/``, one patch a unit, and the bench change is a patch set
  on a copy of the locked bench in the same folder. 311 instances were
  added and none of ``btr_eco``'s were removed, resized or moved, with 609
  spare cells for a later change in metal. The mean core_clk insertion
  delay is within 0.001 ns of that of ``btr_eco`` at slow and fast, and the
  views agree with flat timing within 37.1 ps.
* The lock-step check of ``btr_fe`` against the released RTL (``make
  check-lockstep-fe``). It allows ``reg_rdata`` to differ only in the
  acknowledge of a read of 0x0E, and fails on a wrong read at another
  address.
* Own checks of the ECO, each new one with its bad input. They count the
  changes by kind and unit with the spare cells apart, before routing and
  at sign-off, trace the chain description from the final netlist, shift
  scan data through every chain, and check clocks against ``btr_eco``,
  footprint and banned cells. The six released mutant proofs also run on
  ``btr_fe``'s RTL.
* An extra bench beside the locked one that catches one surviving mutant
  of ``btr_lp``, and proofs that five more change no output (``make
  check-mutant-proofs-lp``).

3 Continuous integration
========================

CI runs ``.ci/run``, which installs what the checks need and calls
``make ci`` (Oujda-BTR make targets, Section 1). Each run below was made in
a fresh clone with an empty ``HOME``. The runs of release 1.3 ran at the
lowest priority beside the release runs, and the run of release 1.2 ran
alone on the machine.

==========  ==================  ==========  ==================================
Commit      Beside              Time        Outcome
==========  ==================  ==========  ==================================
e015e5e     nothing             22 min      15 of 15 steps passed
3e4f2c2     run 28              26 min      19 of 20 steps passed
2cc983a     run 29              38 min      20 of 20 steps passed
b9ddbfd     run 33              38 min      24 of 24 steps passed
f3fb007     nothing             29 min      passed, as CI ran it on landing
eeac3ab     run 37              42 min      25 of 25 steps passed
18993f0     run 39              43 min      25 of 25 steps passed
18993f0     nothing             47 min      25 of 25 steps passed
a058208     nothing             19 min      25 of 25 steps passed, in three
                                            lanes
c5b4002     nothing             20 min      25 of 25 steps passed
0953e4a     nothing             18 min      25 of 25 steps passed
==========  ==================  ==========  ==================================

Commit e015e5e is release 1.2 with the first version of its record, which
changed documents only. The step that failed on 3e4f2c2 was the bad input
of the change count. It read its log from the wrong folder when CI gave the
check a folder of its own, and commit 3b735a1 fixed it. The steps of the
functional ECO took 3.5 minutes when run alone.

The run on b9ddbfd, the commit of release run 33, ran at the lowest
priority while run 33 used 12 cores, and it gives each step's seconds. The
longest steps were the mutant proofs of ``btr`` (559 s), its function
checks (290 s) and the lock-step check of ``btr_mo`` with its bad inputs
(239 s). The four steps of ``btr_mo`` took 7.1 minutes.

Commit f3fb007, release 1.4's record, passed CI on landing in 1,751 s. The run on eeac3ab, the
commit of run 37, ran at the lowest priority while run 37 used 12 cores.
Its new step, the ingest cases on their bad inputs, took 16 s, and the
function checks of ``btr`` grew to 401 s with the two ingest runs of the
bench. The longest steps were the mutant proofs of ``btr`` (615 s), the
function checks and the lock-step check of ``btr_mo`` (268 s).

CI of 18993f0, the commit of run 39, ran once beside run 39 at the lowest
priority (2,565 s) and once alone on the machine after it (2,818 s). Both
passed 25 of 25 steps. The steps run one after another, and alone they
took 2,816 s in all, over the aim of 20 minutes. The longest were the
mutant proofs of ``btr`` (734 s), the function checks of ``btr`` (296 s),
the lock-step check of ``btr_mo`` (268 s) and the function checks of
``btr_fe`` (247 s).

Since commit a058208 the steps run in three lanes side by side (Oujda-BTR
make targets, Section 1). CI of a058208 ran in a fresh clone with an empty
``HOME``, at the lowest priority with nothing else running, and passed 25
of 25 steps in 1,131 s, within the aim of 20 minutes. The lane of ``btr``,
the grade and the power derivative took 1,129 s of steps and sets the
time, the lane of the two ECOs 945 s and the mutant proofs 699 s. The
function checks of ``btr`` took 360 s, against 296 s one after another.

On c5b4002, whose lock-step checks run the two ingest cases too, CI took
1,216 s, over the aim by 16 s. Commit 0953e4a moved the lock-step check of
``btr_lp`` to the lane of the mutant proofs, after the patched copies of
the RTL and the bench were made safe to build from two lanes at once. CI of
0953e4a, run the same way, passed 25 of 25 steps in 1,080 s: 1,077 s of
steps in the lane of ``btr`` and its derivatives, 1,019 s in that of the
ECOs and 938 s in that of the proofs and the lock-step check.

4 Run times
===========

From a clean checkout, ``make signoff`` took 139 minutes in run 25 for the
four levels of release 1.2 with ``SIGNOFF_CORES`` = 12, most of it in the
four sign-off runs. With the fifth level it took 2 hours 55 minutes in
run 28 (Section 2.1). The layout of one level alone takes two to four
minutes.
