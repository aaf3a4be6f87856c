.. ======================================================================
.. 2026-12-25_lp_mutant_proofs.rst : proofs of btr_lp's surviving mutants
.. ======================================================================

==================================================
Surviving mutants of btr_lp: two more proved
==================================================

The power derivative ``btr_lp`` is the frozen RTL with the clock gates of
``eco/btr_lp``. Sign-off's mutants check left eight survivors against the
locked bench. Commit 816d1a7 caught one with an extra bench and proved
three with ``make check-mutant-proofs-lp``. This record proves two more,
``a_leave`` never reset and ``g_buf[0].sram_ren`` never reset, and leaves
two open. The RTL and the layout are unchanged.

1 Cause
=======

The released lemmas of ``a_leave_reset`` hold by induction on the frozen
RTL only. On ``btr_lp`` the product and weighted-energy stages of the peak
unit load only when their stale flags are set. The spurious energy steps
of the mutant taint those flags, which no lemma named, so the lemma that
nothing else is tainted failed in the inductive step.

The proof script cut every SRAM and compared its input pins. The read
enable of buffer 0 without its reset changes ``A_REN`` only while
``A_MEN`` is low, where it does not act, so the comparison reported a
difference that no output shows. The held read enable of buffer 5 also
sets ``A_REN`` on writes, where the kit's model writes the word through to
its output, so that mutant needs the SRAM's behaviour in any proof.

2 Fix
=====

``tests/mutants/lp_a_leave_reset_lemmas.sv`` restates the released lemmas
for the gated peak unit. It adds two: the two stale flags are tainted only
up to steps 2W + 7 and 2W + 8 of the first pass after a reset, and the
pass's first leaving word sets the product's flag at step 2W + 8. The
proof takes three-step induction (``induction=3``). Four released lemmas
(read request, pass start, the ``w_leave`` and ``b_leave`` flags) are not
needed with it and are left out.

An entry with ``sram=model`` replaces each SRAM of the kept units by the
kit's behavioural model (``RM_IHPSG13_1P_512x32_c2_bm_bist`` and its core
model) with the BIST port off. The read register loads on ``MEN & REN``,
with the stored word, or with ``WEN`` the word written through. The
stored word is a free input that both designs share. That is sound while
both write the same words to the same addresses and read the same
address, so exactly the pins that act are compared:

==============  ====================================
Pin compared    Condition
==============  ====================================
``A_MEN``       always
``A_ADDR``      ``A_MEN``
``A_WEN``       ``A_MEN``
``A_DIN``       ``A_MEN & A_WEN``
``A_BM``        ``A_MEN & A_WEN``
``A_REN``       ``A_MEN & !A_WEN``
==============  ====================================

The script stops with an error when an SRAM's BIST enable is not tied
low.

3 Results
=========

The mutants of the sign-off run and their state after this change are
listed below.

=============  ==============================================  ========================
Survivor       Change                                          Result
=============  ==============================================  ========================
control 97     ``btr_peak.sv``: ``a_leave`` never reset         proved (``lp_a_leave_reset``)
control 105    ``btr_bufbank.sv``: ``g_buf[0].sram_ren``        proved (``lp_sram_ren_reset``)
               never reset
control 96     ``btr_uw.sv``: stream end stuck at 1 in          open, induction undecided
               ``streaming``
all 5          ``btr_bufbank.sv``: ``core_hit[b] |              open, proof stopped
               resamp_hit[b]`` stuck at 1 in
               ``g_buf[5].sram_ren``
=============  ==============================================  ========================

From ``make check-mutant-proofs-lp``::

   lp_a_leave_reset: EQUIVALENT: no output tainted, proved by 3-step induction with the lemmas,
     3552 registers; the model is the frozen RTL at choice 0 and the mutant at 1
   lp_sram_ren_reset: EQUIVALENT: proved, 1117 registers, 0 after signal correspondence
     btr_bufbank.sv; units kept: btr_bufbank; 15 clock gates as enables, 7 instances cut,
     6 SRAMs modelled, 207 outputs compared

Each of the 18 lemmas of ``lp_a_leave_reset`` is needed: with any one of
them made true, ``ind -F 3`` on the same model gives no verdict, and with
all of them it proves. Two-step induction gives no verdict with all 18.
The same entry with the SRAMs cut, as before, finds the pins different 4
cycles after the start.

The new bad input of ``make check-mutant-proofs-lp-fail`` is the held read
enable of buffer 5 with only the bank select and the resampler's word
compared. It must differ, which it does 10 cycles after the start, through
the read register's write-through alone. A model without the
write-through, tried by hand, proves it equivalent, so the bad input
catches that fault.

4 Open
======

``lp_streaming_held`` stays in the list and fails. Between readouts the
gated result registers of the correlator (``result_re``, ``res_re``) load
only while they are nonzero, so the taint of lanes read past the readout's
limit stays on them, where the released design clears them in the next
cycle. The peak unit's ``res_zero_last``, ``res_dirty`` and stale flags
then carry it into the next pass, and with data free in every cycle no
lemma can tell that the values have become equal. An induction
counterexample shows ``u_peak.res_zero_last`` tainted, which the released
lemmas do not allow. A proof needs a finer taint for these registers or a
side-by-side proof of the correlator and peak unit.

Survivor 5 has no entry. From the RTL, the held read enable makes each
write to buffer 5 a write-through, and its capture flag then loads in
every cycle, so ``capture[5]`` follows the written words until the next
read. The bank select and the resampler's pick show that word only while
their select still stands on buffer 5 from the last read. The correlator,
the peak unit and the resampler take a read word exactly one cycle after
its capture edge, and a write cannot fall between a read edge and its
capture edge, so every word they use is the one read. Their other samples
of the bank select (``odd_sum``, ``a_word`` and the power stage) are
overwritten before the next use. No test can show it, so it stays a
reasoned miss. A side-by-side proof with the bank, scheduler, peak unit,
correlator and resampler kept and the SRAMs modelled (12,582 registers)
stayed in signal correspondence for 9 minutes and was stopped.

5 Runs
======

The four proof targets were run on the working tree, one after the other,
with 4 jobs and 600 s a search. Their results and run times are given
below.

===============================  ======  ========  =====================================
Target                           Result  Time      Verdicts
===============================  ======  ========  =====================================
``check-mutant-proofs``          pass    6 min     6 of 6 equivalent
``check-mutant-proofs-fail``     pass    20 s      3 bad inputs rejected
``check-mutant-proofs-lp``       fail    2 min     5 of 6, ``lp_streaming_held`` undecided
``check-mutant-proofs-lp-fail``  pass    3 min     2 bad inputs rejected
===============================  ======  ========  =====================================

The released proofs give the verdicts of their own record, so the SRAM
option, which they do not use, leaves them unchanged. The lemma checks of
Section 3 were run by hand with ABC on the model that the script wrote,
not by a make target. Sign-off's mutants figures are unchanged, and
``make signoff`` was not run.
