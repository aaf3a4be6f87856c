.. ======================================================================
.. 2026-12-23_mutant_proofs.rst : proofs of the surviving mutants
.. ======================================================================

========================================
Surviving mutants: two proofs, four open
========================================

Later: three of the four open here (``result_done_pulse``,
``take_group_reset`` and ``a_leave_reset``) are proved by the taint proof
of ``runs/2026-12-24_mutant_taint_proofs.rst``, and ``streaming_held`` by
that of ``runs/2026-12-24_streaming_held_proof.rst``. The text below is the
record of 2026-12-23 as it was.

Sign-off's mutants check of run 9 (commit ef1fc01) caught 28 of the 30
mutants drawn over all modules and 16 of the 20 drawn in control logic,
above the bars of 85 % and 70 %. Six survived. No run of the bench catches
them, and the bench cannot take more runs (twelve at most). Each is restated
as a patch of the frozen RTL in ``tests/mutants/``, from the change that
``mutants/mutants.csv`` gives, and handed to ``scripts/mutant_proof.py``.
The RTL and the layout are unchanged.

======  =====================  ===================================================  ========================
Number  Patch                  Change (sign-off's text)                             Result
======  =====================  ===================================================  ========================
16      ``take_group_reset``   ``rtl/btr_corr.sv:74``: ``u_corr.take_group`` is     open, proof undecided
                               never reset
21      ``c_last_reset``       ``rtl/btr_peak.sv:271``: ``u_peak.c_last`` is        proved, no output changes
                               never reset
94      ``streaming_held``     ``rtl/btr_uw.sv:220``: the value after               open, proof undecided
                               ``if (symbols_left == 6'd0)`` stuck at 1, in the
                               logic of ``u_uw.streaming``
96      ``a_leave_reset``      ``rtl/btr_peak.sv:146``: ``u_peak.a_leave`` is       open, proof undecided
                               never reset
98      ``request_retaken``    ``rtl/btr_regs.sv:109``: ``u_regs.cfg_request``      proved, no output changes
                               stuck at 0 in ``~cfg_request``, in the logic of
                               ``u_regs.take_request``
106     ``result_done_pulse``  ``rtl/btr_sched.sv:427``: the value after            open, proof undecided
                               ``result_done <= 1'b0;`` stuck at 0, in the logic
                               of ``u_sched.result_done``
======  =====================  ===================================================  ========================

1 The proof
===========

``scripts/mutant_proof.py`` reads the frozen RTL and a patched copy with
Yosys (``read_slang``, assertions left out, as sign-off reads them), keeps
the units that an entry of the list names and cuts the rest. The outputs of
a cut unit or SRAM become inputs shared by both copies, and its inputs
become outputs that are compared, so the cut leaves the surroundings free
and the proof stronger than the block needs. A net named under ``cut``
becomes a shared free input in the same way, and its driver is compared
where its logic comes from a changed file. ``scan_en`` and ``scan_mode``
are held at 0, and each latch clock gate becomes the enable of the
registers behind it, as it acts with its test enable low.

The two copies sit side by side in one miter, with every port compared in
every cycle, valid or not, once the reset port has been low for three
edges. The reset is an input, so it may return at any cycle after that.
Every register starts at 0 in both copies, as in sign-off's own proofs,
except a register that the mutant no longer resets, which starts free. The
register port of ``request_retaken`` is driven through
``tests/mutants/btr_legal_master.sv``, which turns any input sequence into
one that keeps the four-phase handshake of the register port (request held
with its fields until the acknowledge, no new request while the acknowledge
is high). ABC then runs signal correspondence and property-directed
reachability, then the same on an abstraction, then bounded model checking.
A verdict of EQUIVALENT needs a proof: ``Property proved``, or no register
left after signal correspondence and an unsatisfiable output. Anything else
is UNDECIDED or DIFFERS, and fails.

The equivalence check of the flow (``tools/README.rst``, Section 5) was
tried first on ``c_last_reset`` and gave no answer within 900 s, so this
script stands in for it.

Limits of what is proved: registers that have no reset start at 0 in both
copies rather than at any common value; each entry's cut is chosen by hand
and printed with its verdict; and the patches restate sign-off's mutants
from their text, so a different reading of that text is not covered.

2 Proved: make check-mutant-proofs
==================================

Run on commit a30dd69 (2 jobs, 600 s a search)::

   c_last_reset: EQUIVALENT: proved, 2233 registers, 0 after signal correspondence
     btr_peak.sv; units kept: btr_peak; 1 clock gates as enables, 7 instances cut, 105 outputs compared
   request_retaken: EQUIVALENT: proved, 201 registers, 0 after signal correspondence
     btr_regs.sv; units kept: btr_regs; 0 clock gates as enables, 7 instances cut, 6 outputs compared
   mutant_proof: PASS: 2 of 2 as expected

``c_last`` takes ``s3_last`` at every edge of the peak clock, and ``s3_last``
is reset, so the unreset copy is cleared one edge into a reset, and it is
only read together with ``c_valid``. ``take_request`` taken again while
``cfg_request`` is high loads the same fields, since the handshake holds
them until the acknowledge. The proof compares the port outputs and the
held request that the core side reads.

The bad-input test, ``make check-mutant-proofs-fail``, hands the script a
mutant that drops the reset of the scheduler's readout flag ``out_run``
(``tests/mutants/observable.txt``). The scheduler then drives lags into the
peak unit after a core reset in mid-readout, and the proof must find it::

   out_run_reset: DIFFERS: outputs differ 7 cycles after the start
     btr_sched.sv; units kept: btr_sched; 0 clock gates as enables, 7 instances cut, 107 outputs compared
     expected equivalent
   mutant_proof: FAIL: 0 of 1 as expected
   mutant_proof: bad input rejected

Both targets run in ``make signoff`` and in CI.

3 Open: make check-mutant-open
==============================

The other four stay open as listed misses. ``make check-mutant-open`` runs
them and fails. Run on commit a30dd69 (4 jobs, 600 s a search):

::

   a_leave_reset: UNDECIDED: no proof within 600 s, and no difference in the first 25 cycles
     btr_peak.sv; units kept: btr_bufbank, btr_sched, btr_peak; 1 clock gates as enables, 11 instances cut, 174 outputs compared
   result_done_pulse: UNDECIDED: no proof within 600 s, and no difference in the first 25 cycles
     btr_sched.sv; units kept: btr_bufbank, btr_sched, btr_peak; 1 clock gates as enables, 11 instances cut, 174 outputs compared
   take_group_reset: UNDECIDED: no proof within 600 s, and no difference in the first 25 cycles
     btr_corr.sv; units kept: btr_bufbank, btr_sched, btr_corr, btr_peak; 9 clock gates as enables, 10 instances cut, 164 outputs compared
   streaming_held: UNDECIDED: no proof within 600 s, and no difference in the first 35 cycles
     btr_uw.sv; units kept: btr_bufbank, btr_sched, btr_uw, btr_corr, btr_peak; 9 clock gates as enables, 10 instances cut, 169 outputs compared
   mutant_proof: FAIL: 0 of 4 as expected

The run took 64 minutes. Signal correspondence merged few registers (for
``take_group_reset``, 9,651 of the miter's registers before and 9,095
after), because the mutated register's start value reaches most of the
kept logic before it is flushed. Traces found on the abstractions (frames
26 and 35) are not traces of the miter and were rejected. ABC's combined
engine (``dprove``) was also run by hand on the miters of
``result_done_pulse``, ``take_group_reset`` and ``streaming_held`` until
a limit of 25 minutes each,
with no verdict.

None of these found a difference, and none is a proof: the bounded search
covers only the cycles it names, which is less than one pass of a burst. The
search with the scheduler cut away and the peak unit's inputs free, run by
hand with ``dprove``, did find
a difference for ``a_leave_reset`` 116 cycles after the start; such free
inputs include lag strobes before any sample has been read, which the
scheduler never sends, and that trace was not followed to the block's ports.

What follows is the reading of the RTL that makes each a candidate for a
proof. It is reasoning, not a proof, and it does not close them.

* ``take_group_reset``: after a core reset in mid-readout the token keeps
  its group, and ``array_group`` passes that group's last result into the
  peak unit until the next readout starts. The peak unit takes the samples
  only under the scheduler's lag strobes, which start with that readout.
* ``a_leave_reset``: a reset shuts the peak unit's clock gate, so a set
  ``a_leave`` can stay set until the next burst opens the gate. It then
  gives one extra energy step, before the pass's first leaving word loads
  the energy afresh.
* ``streaming_held``: the reference keeps flowing into the lanes after its
  last symbol. Lane k's sum is taken in the cycle after its last term, and
  the next pass's first term clears it.
* ``result_done_pulse``: the flag is cleared at once instead of when the
  result moves on. The result moves in the cycle after the peak result
  arrives whenever the correlator has stopped reading its buffer, which the
  last pass does before the last lag reaches the peak unit. A search on the
  scheduler and peak unit alone, for a state where the flag is set and the
  result does not move, found none in the first 83 cycles after the start
  (600 s of bounded search). The property search on it was stopped at
  frame 39 after about 300 s, and again at frame 43 after 855 s, without a
  proof, and induction to 40 frames gave no verdict. These searches were
  run by hand and are not a make target.
