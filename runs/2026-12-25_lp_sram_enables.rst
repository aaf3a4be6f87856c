.. ======================================================================
.. 2026-12-25_lp_sram_enables.rst : SRAM and idle checks of btr_lp
.. ======================================================================

==========================================
SRAM enables and the idle block of btr_lp
==========================================

The power derivative ``btr_lp`` keeps every output of ``btr_eco`` in every
cycle and clocks and enables less. Two survivors of sign-off's mutant draw
stayed open after the proofs of the record "Surviving mutants of btr_lp:
two more proved". Neither changes an output, but both cost power, which is
the derivative's own function. This record gives them a test of that
function in the extra bench. The RTL is unchanged.

1 Cause
=======

Mutant 5 of all logic holds the read enable of buffer 5 at 1. Its MEN is
unchanged, so the buffer is enabled in the same cycles, but every write
to it is also a read. The macro drives the written word through to its
output, and the capture register, whose flag now stays set, is clocked in
every cycle. No word that the correlator, peak unit or resampler uses
changes.

Control mutant 96 keeps ``streaming`` of the unique-word store set after
the last symbol. The stream registers then run without end, the stream
gate stays open, and the correlator lanes take terms whenever their group
gate is open until the next pass reloads them. It changes no SRAM access
at all: on each of the 15 runs of Section 3 every SRAM count equals that
of the correct RTL. A test of SRAM counts alone cannot catch it, so the
test also counts gated clock edges while the block is idle.

The specification had no rule to test. Its section on the derivative's
enables (Oujda-BTR burst timing estimator, Section 13.4) now states that
every enabled SRAM cycle is exactly one read or one write, that no SRAM
is enabled, read or written in more cycles than in ``btr_eco`` on the
same stimulus, and that no SRAM is enabled and no clock gate passes an
edge while the block is idle.

2 Test
======

``tb/btr_lp_monitors.sv`` binds a monitor to every SRAM macro and to every
clock-gate cell. Bound to the kit's module names, they find the same
instances in the RTL and in the flat netlist in which sign-off inserts
its mutants. An SRAM monitor counts the cycles with MEN, with MEN and REN
and with MEN and WEN at the macro's edge, and the bench fails the first
enabled cycle that is not exactly one read or one write.

The case file of the extra bench now takes in the locked cases in a block
of their own, so every bench run can run on it, and adds the case
``quiet``. Eight windows on four carriers use all six buffers, a word of
each table is read back, and then for 1024 idle cycles no SRAM may be
enabled and no gate pass an edge. Sign-off runs it as a second run of the
extra bench (seed 22).

``make check-sram-enables-lp`` (``scripts/sram_enables.py``) builds the
extra bench on the released and on the patched RTL, runs all 15 runs on
each and fails when any run fails or when an SRAM of ``btr_lp`` is
enabled, read or written in more cycles than the released one in the same
run. ``make check-sram-enables-lp-fail`` applies each of the two mutants to
a copy of the patched RTL and expects the check to fail with the messages
below. The mutants are built without the RTL's assertions, as sign-off's
mutant runs are, because ``a_swap_idle`` of the unique-word store already
stops mutant 96 in a simulation that evaluates them.

3 Results
=========

The counts of the workload run are listed below. They are equal on
``btr_eco``'s RTL and on ``btr_lp``'s, as on the other 14 runs, and no
enabled cycle is both or neither a read and a write.

=========================  =======  =====  ======
SRAM                       Enabled  Reads  Writes
=========================  =======  =====  ======
``u_ingest.u_plan``            216    144      72
``u_bufbank.g_buf[0]``        9284   5676    3608
``u_bufbank.g_buf[1]``        9024   5416    3608
``u_bufbank.g_buf[2]``        9284   5676    3608
``u_bufbank.g_buf[3]``        9024   5416    3608
``u_bufbank.g_buf[4]``        8180   4900    3280
``u_bufbank.g_buf[5]``        8440   5160    3280
``u_uw.u_sram``                576    512      64
``u_resamp.u_coef``            125     61      64
Total                        54153
=========================  =======  =====  ======

From ``make check-sram-enables-lp-fail``::

   sram_enables: FAIL: patched test=workload: BENCH FAIL, exit 0 [ 112852.1 ns] cycle 12971
     MISMATCH sram: u_bufbank.g_buf[5].u_sram enabled with REN 1 and WEN 1
   sram_enables: FAIL: test=workload: u_bufbank.g_buf[5].u_sram reads 8440 cycles against 5160 released
   sram_enables: FAIL: patched test=quiet,seed=22: BENCH FAIL, exit 0 [ 129569.1 ns] cycle 14893
     MISMATCH quiet: gate u_uw.u_stream_gate passed 1024 edges in 1024 idle cycles

Sign-off's own mutants check was run with ``--only mutants,coverage`` on
the files of afe2445, with its usual draw. The outcomes of the mutants
that the new case decides are listed below.

===========  ============================================  ====================  ==============================
Mutant       Change                                        Before                Now
===========  ============================================  ====================  ==============================
all 5        ``btr_bufbank.sv``: ``core_hit[b] |           survived, no test     caught by ``quiet``: REN and
             resamp_hit[b]`` stuck at 1 in                                       WEN together at cycle 10762,
             ``g_buf[5].sram_ren``                                               pin and capture gates of
                                                                                 buffer 5 open while idle
control 96   ``btr_uw.sv``: stream end stuck at 1          survived, induction   caught by ``quiet``: stream
             in ``streaming``                              undecided             gate open while idle
all 8        ``btr_resamp.sv``: port gate enable           proved equivalent     caught by ``quiet``: port
             stuck at 1                                                          gate open while idle
all 13       ``g_buf[1].sram_men`` stuck at 1 at           set aside             caught by ``quiet``: MEN
             ``A_MEN``                                                           without REN or WEN
===========  ============================================  ====================  ==============================

The check passed, with 28 of 30 caught over all logic and 17 of 20 in
control logic. The five survivors (16, 28, 97, 101 and 105) are the five
entries that ``make check-mutant-proofs-lp`` proves, which now passes with
5 of 5, because the held stream has left its list. The coverage check
passed as well, with lines at 100.0 % and branches at 99.7 % from the
design's own bench.

4 Runs
======

The runs were made on the working tree, four threads each, one after the
other. Their results and run times are given below.

==============================================  ======  ==========  ====================================
Run                                             Result  Time        Verdicts
==============================================  ======  ==========  ====================================
``check-sram-enables-lp``                       pass    20 s        15 runs on both, counts equal
``check-sram-enables-lp-fail``                  pass    5 s         2 bad inputs rejected
``check-mutant-proofs-lp``                      pass    1 min 49 s  5 of 5 equivalent
``check-mutant-proofs-lp-fail``                 pass    3 min 9 s   2 bad inputs rejected
``signoff run --only mutants,coverage``         pass    15 min      both checks passed (run 31)
==============================================  ======  ==========  ====================================

5 Not checked
=============

The extra bench does not count at a release, so neither mutant counts as
caught there, and ``make signoff`` and CI run neither
``check-sram-enables-lp`` nor the proofs of ``btr_lp``. The monitors
reach the macros and gate cells inside the block by ``bind``, which the
design's own bench may not do. The idle rule is checked once, at the end
of ``quiet``, and not between bursts or after a core reset, and it sees
only registers behind a gate: a register clocked in every cycle, such as
the stream's ``ref_sym``, is not covered. The count bound is checked on
the RTL alone, not on the netlists. ``make signoff`` was not run.
