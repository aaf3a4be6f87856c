.. ======================================================================
.. 2026-12-24_streaming_held_proof.rst : proof of the sixth surviving mutant
.. ======================================================================

=================================================
Surviving mutants: the sixth proved, none open
=================================================

The record ``runs/2026-12-24_mutant_taint_proofs.rst`` proved five of the
six mutants that survive sign-off's mutants check and left
``streaming_held`` undecided. Commit e1703c0 proves it with the same taint
proof, a lemma module for the correlator's reference chain
(``tests/mutants/streaming_held_lemmas.sv``) and an exact taint for
multiplexers in ``scripts/mutant_proof.py``. ``make check-mutant-proofs``
now proves all six; the open list and ``make check-mutant-open`` are
removed. The RTL and the layout are unchanged.

1 The mutant
============

``streaming_held`` keeps the unique-word unit's ``streaming`` flag set
after a pass's last symbol (``rtl/btr_uw.sv``, the stream's end). The unit
then goes on driving a set valid flag into the reference chain until the
next pass starts, instead of a clear one, and every lane whose group clock
runs keeps adding terms to its sum after its last term. In the proof model
the value written at the stream's end is the choice; its taint covers the
flag, the unit's half-symbol flag and its valid output from the end of each
pass to the start of the next, and from there the chain's valid flags and
the lanes' sums.

2 Exact taint of a multiplexer
==============================

At the stream's end the unit also sets its symbol count to 0 and its two
symbol tokens to 1, and while the flag stays set it keeps writing those
same values. With a tainted flag selecting between two equal, untainted
values, the AND-gate rule of the earlier record taints the result. Read
that way, the tokens and the count become tainted, then every reference
symbol of the next pass, and with them every lane's sum, so no lemma could
hold the taint to the chain's valid flags. The script now keeps the
multiplexers of the mapped model and gives each ``y = s ? b : a`` the exact
rule ``y_t = (s ? b_t : a_t) + s_t (a_t + b_t + (a xor b))``: a tainted
select taints the output only where the two data inputs differ or are
tainted. This is sound for the same reason as the AND rule: two untainted
inputs have the same values for every choice, so when they are equal the
output is the same whichever input the select takes.

Checked by hand on the same model and lemmas, built with the script of the
previous commit (59f5e7b): the bounded search finds a lemma failing 20
cycles after the start, and with the lemma "no register other than those
named is tainted" alone, it finds that one failing in the same cycle.
Which register it finds tainted was not looked at. With the exact rule the
five earlier proofs and the three bad-input tests give the verdicts they
gave before (section 5); the nets the taint can reach drop, for example
from 117,219 to 93,636 for ``result_done_pulse``.

3 The lemmas
============

The lemma module reads the scheduler's invariants of
``tests/mutants/sched_lemmas.sv`` and adds these, with W the burst's word
length in symbols and 2W its step count:

Scheduler and readout
   The pass starts at step 3; from step 1 of a pass the groups of its lags
   have their clocks enabled, and those groups are the ones the lag base
   and the burst's last lag give; during a readout its groups are exactly
   those up to its limit and are enabled; the correlator's lane and group
   tokens stand at the readout counter's lane while it runs and are clear
   otherwise.

Unique-word unit
   It streams, untainted, exactly at steps 4 to 2W + 2 of a pass, with its
   half-symbol flag and symbol count following the step; its valid output
   is untainted and set exactly at steps 4 to 2W + 3, and its first flag
   set exactly at step 4; while its flag is tainted, its count and tokens
   rest at their end values; its half-symbol flag is tainted only with it.

Each lane before the readout
   From step j + 5, when the pass's first reference reaches lane j, to the
   step the readout starts (2W + 4), lane j of a group in use holds a
   valid untainted reference, its first flag only at step j + 5, and after
   that step an untainted sum.

The segment during the readout
   The lanes after the one at the readout token, up to the first that
   holds the pass's first reference, each hold a valid untainted reference
   and an untainted sum or the first reference, for every lane within the
   readout's limit. The lane at the token, within the limit, holds an
   untainted sum.

Results and the peak unit
   A tainted group result is never selected while the next cycle's lag is
   in range; the correlator's result is tainted only while the lag flag is
   low, and each stage of the peak unit's magnitude and compare holds a
   taint only while its valid flag is low.

Nothing else is tainted.

So the readout takes each lane in the cycle before its first extra term,
and the next pass's first reference clears the sum before the lane is read
again; lanes beyond the readout's limit may be read tainted, with the lag
flag low.

Checks that the lemmas are needed, each run by hand with the script's own
functions and ABC on the model of the working tree of e1703c0: with the
lemma of the lanes before the readout, the lemma of the lane at the token,
or the lemma of the tainted stream's rest values taken out, the inductive
step gives no verdict (``Networks are UNDECIDED``); with the lemma
"nothing is tainted" (``tests/mutants/no_taint_lemmas.sv``) in place of the
module, the bounded search finds it failing 19 cycles after the start, so
the choice does taint the stream.

4 Limits
========

As in the earlier record: every register starts at 0; the values of
registers without a reset are free in every cycle, which makes the proof
stronger than the block needs; the patch and model restate sign-off's
mutant from its text; and the lemmas are chosen by hand, which affects
whether a proof is found, not what a found proof means. The proof is for
the design's 64 lanes only.

5 Results
=========

``make check-mutant-proofs check-mutant-proofs-fail``, run by CI
(``.ci/run``, step ``mutant-proofs``) in a fresh clone of commit e1703c0
with an empty home folder, 4 jobs and 600 s a search. The whole CI run
passed in 11 min 57 s (6 passed, 0 failed)::

   c_last_reset: EQUIVALENT: proved, 2233 registers, 0 after signal correspondence
   request_retaken: EQUIVALENT: proved, 201 registers, 0 after signal correspondence
   result_done_pulse: EQUIVALENT: no output tainted, proved by 2-step induction with the lemmas,
     2849 registers; the model is the frozen RTL at choice 0 and the mutant at 1
   take_group_reset: EQUIVALENT: no output tainted, proved by 2-step induction with the lemmas,
     8664 registers; the model is the frozen RTL at choice 0 and the mutant at 1
   a_leave_reset: EQUIVALENT: no output tainted, proved by 2-step induction with the lemmas,
     2851 registers; the model is the frozen RTL at choice 0 and the mutant at 1
   streaming_held: EQUIVALENT: no output tainted, proved by 2-step induction with the lemmas,
     9063 registers; the model is the frozen RTL at choice 0 and the mutant at 1
     btr_uw.sv; units kept: btr_bufbank, btr_sched, btr_uw, btr_corr, btr_peak; 9 clock gates
     as enables, 10 instances cut, 169 outputs watched; taint from the choice and 0 free
     register bits reaches 278906 nets; 4677 data register bits free in every cycle
   mutant_proof: PASS: 6 of 6 as expected

   out_run_reset: DIFFERS: outputs differ ...            (mutant_proof: bad input rejected)
   out_run_taint: UNDECIDED: a taint reaches an output   (mutant_taint: bad input rejected)
   out_run_lemma: UNDECIDED: a lemma fails ...           (mutant_lemma: bad input rejected)

Both links of the model, at choice 0 against the frozen RTL and at 1
against the mutant, passed before the taint proof. The same targets on the
working tree of that commit, run by hand before it, gave the same verdicts
in 6 min 52 s.

With this, all six survivors of sign-off's mutants check of run 9 are
proved to change no output from reset on. Sign-off's own mutants figures
are unchanged: it counts caught mutants, and a proof catches none.
