.. ======================================================================
.. 2026-12-24_mutant_taint_proofs.rst : taint proofs of the surviving mutants
.. ======================================================================

===================================================
Surviving mutants: three more proved, one open
===================================================

Later: ``streaming_held``, open here, is proved in
``runs/2026-12-24_streaming_held_proof.rst``, where the taint of a
multiplexer is made exact. The text below is the record as it was.

The record of 2026-12-23 (``runs/2026-12-23_mutant_proofs.rst``) proved
two of the six mutants that survive sign-off's mutants check and left four
undecided: the side-by-side proof of the frozen and the mutated RTL ran out
of time on each. This record adds a second kind of proof to
``scripts/mutant_proof.py``. It proves three of the four:
``result_done_pulse``, ``take_group_reset`` and ``a_leave_reset``. The
fourth, ``streaming_held``, stays open. The RTL and the layout are
unchanged.

1 The taint proof
=================

A side-by-side proof has to find how the data paths of two copies of the
design relate, which is where it ran out of time. The taint proof holds one
copy of the design and one bit for each net that says whether its value
may differ between the frozen RTL and the mutant.

Proof model
   Each mutant gets a proof model (``tests/mutants/*_model.patch``): the
   frozen RTL with the mutated statement made a choice, read from
   ``btr_proof_choice``, a black box whose output is free in every cycle.
   With the choice held at 0 the model is the frozen RTL, and with it held
   at 1 it is the mutant. Where the mutant drops a reset, the choice lifts
   that register's reset (``rst_n | choice``). Where the mutant changes a
   value, the choice selects it. Two links prove this on the changed unit
   alone, with everything round it cut, in the side-by-side proof: the
   model at 0 against the frozen RTL, and the model at 1 against the
   mutant. A link that fails stops the proof.

Taint
   The choice is the source of taint, and so is the start value of a
   register the mutant no longer resets, which is read from an input in the
   first cycle only. Each AND gate of the and-inverter graph gets
   ``y_t = a_t b_t + a_t b + b_t a``, each inverter passes its taint, and
   each register carries its taint to the next cycle. A net whose taint is
   clear has the same value for every choice. The proof shows that no
   output ever has a taint set from the reset on, so the frozen RTL and the
   mutant drive the same outputs. Gate by gate the taint can only be larger
   than the true dependence, so a tainted output is not a difference.

Data registers
   The values of registers without a reset are free in every cycle (their
   taint is kept), so that the proof holds for any data and needs no data
   path. The reset synchronizers keep their registers.

Lemmas and induction
   A lemma module (``tests/mutants/*_lemmas.sv``) names nets of the design,
   their taints (``taint__NET``), whether a register other than those named
   is tainted (``taint_rest``), and the first cycle (``proof_start``), and
   says whether its lemmas hold. ABC proves the lemmas and the taint
   together by induction: a bounded search from the start finds no lemma
   failing and no output tainted in the first three cycles (``bmc3``), and
   any two cycles in which all hold, from any state, are followed by one in
   which all hold (``ind -F 2``). A verdict of EQUIVALENT needs both, and
   each lemma is then shown to hold in every cycle.

Limits of what is proved: every register starts at 0 but those the mutant
no longer resets; the data registers' freedom makes the proof stronger than
the block needs; the patches and models restate sign-off's mutants from
their text, so a different reading of that text is not covered; and the
choice of lemmas is by hand, which affects whether a proof is found, not
what a found proof means.

Two faults of the first draft of the script were found by comparing the
bounded search of ABC with Yosys's SAT solver on the same model, and fixed
before the runs below: a lemma port that was given the taint bits of a net
kept the wire name of its value bits, which joined the value and the taint
of that net; and a free start value, first written as a register without
a start value, became free in every cycle in the AIGER file. Each check
that a lemma set is needed was run by hand by taking one lemma out of the
proof of ``take_group_reset`` and of ``a_leave_reset``: the induction then
gives no verdict.

The bad-input tests, run by ``make check-mutant-proofs-fail`` next to the
existing one, hand the script the scheduler's readout flag without its
reset (the observable mutant of ``tests/mutants/observable.txt``) through
its proof model: without lemmas the property search must find the taint
reaching an output, and with the lemma that nothing is tainted the bounded
search must find that lemma failing.

2 What each proof shows
=======================

``result_done_pulse``
   The mutant clears the scheduler's result flag in the cycle after the
   peak result instead of when the result moves on. The invariants of the
   scheduler and the peak unit (``tests/mutants/sched_lemmas.sv``) state
   that the result always moves on in that cycle: they count each burst's
   final lag as a token from the readout to the result flag against the
   bursts the scheduler holds and the bursts the peak unit's clock runs for,
   and tie the readout counter to the pass step. With them the choice
   never taints a register.

``take_group_reset``
   After a reset the correlator's group token keeps its group, and that
   group's last result passes into the peak unit through ``array_group``
   and ``res_re``/``res_im``. The lemmas follow that taint: the token is
   tainted only before the first readout after the reset, and each stage
   behind it only while no lag is at or ahead of that stage.

``a_leave_reset``
   A stale leaving-word flag survives a reset while the peak clock is shut,
   and the first edge of the next burst (step 3 of its first pass) moves it
   on as a spurious leaving word: one extra energy step. The lemmas follow
   that taint through the first pass after the reset, step by step: the
   pass's first leaving word reaches the peak unit at step 2W + 4 and loads
   the energy afresh at step 2W + 7, before lane 0 of the pass reaches the
   energy's stage, and no lag of an earlier pass is left in the pipeline.
   The scheduler's invariants keep the peak clock open for the burst.

3 Results
=========

``make check-mutant-proofs check-mutant-proofs-fail``, run by CI
(``.ci/run``, step ``mutant-proofs``) in a fresh clone of commit cd3cca8
with an empty home folder, 4 jobs and 600 s a search. The whole CI run
passed in 12 min 5 s; the proofs took about 7 minutes of it::

   c_last_reset: EQUIVALENT: proved, 2233 registers, 0 after signal correspondence
   request_retaken: EQUIVALENT: proved, 201 registers, 0 after signal correspondence
   result_done_pulse: EQUIVALENT: no output tainted, proved by 2-step induction with the lemmas,
     2849 registers; the model is the frozen RTL at choice 0 and the mutant at 1
     btr_sched.sv; units kept: btr_bufbank, btr_sched, btr_peak; 1 clock gates as enables,
     11 instances cut, 174 outputs watched; taint from the choice and 0 free register bits
     reaches 117219 nets; 1733 data register bits free in every cycle
   take_group_reset: EQUIVALENT: no output tainted, proved by 2-step induction with the lemmas,
     8664 registers; the model is the frozen RTL at choice 0 and the mutant at 1
     btr_corr.sv; units kept: btr_bufbank, btr_sched, btr_corr, btr_peak; 9 clock gates as
     enables, 10 instances cut, 164 outputs watched; taint from the choice and 8 free register
     bits reaches 358267 nets; 4379 data register bits free in every cycle
   a_leave_reset: EQUIVALENT: no output tainted, proved by 2-step induction with the lemmas,
     2851 registers; the model is the frozen RTL at choice 0 and the mutant at 1
     btr_peak.sv; units kept: btr_bufbank, btr_sched, btr_peak; 1 clock gates as enables,
     11 instances cut, 174 outputs watched; taint from the choice and 1 free register bits
     reaches 117233 nets; 1733 data register bits free in every cycle
   mutant_proof: PASS: 5 of 5 as expected

   out_run_reset: DIFFERS: outputs differ ...            (mutant_proof: bad input rejected)
   out_run_taint: UNDECIDED: a taint reaches an output: at 7 cycles after the start
                                                         (mutant_taint: bad input rejected)
   out_run_lemma: UNDECIDED: a lemma fails or a taint reaches an output 1 cycles after the start
                                                         (mutant_lemma: bad input rejected)

Both links of each model passed before its taint proof (a failed link
stops the proof with an error). The same targets on the working tree of
that commit, run by hand before it, gave the same verdicts in 7 min 17 s.

With these, five of the six survivors of sign-off's mutants check of run 9
are proved to change no output from reset on. Sign-off's own mutants
figures are unchanged: it counts caught mutants, and a proof catches none.
``make signoff`` was not run again after this change; it calls these two
targets, which were run alone and in CI as above.

4 Open
======

``streaming_held`` keeps the reference stream of the unique-word store
running after its last symbol. Its proof model is in place, but its taint
runs through the reference chain of all 64 correlator lanes, and no lemmas
for that chain are written. Without lemmas the property search gives no
verdict. ``make check-mutant-open``, run on the tree of commit cd3cca8
(4 jobs, 600 s a search, 34 minutes), fails with::

   streaming_held: UNDECIDED: no proof within 600 s, and no difference in the first 51 cycles

Here "no difference" means that no taint reached an output in the 51
cycles that the bounded search covered; the property search on the taint
model stopped at frame 34. Both links of the model passed. It stays a
listed miss in the README, with the RTL reading of the earlier record: each
lane's sum is taken in the cycle after its last term, and the next pass's
first term clears it. That reading is not a proof.
