.. ======================================================================
.. design_review.rst : plan review findings and their coverage
.. ======================================================================

==========================
Oujda-BTR design review
==========================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second reading of the plan followed. Each
finding below gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Four carriers with slots aligned at 1,536 cycles close their windows
       together. The next windows open before enough buffers are free, so
       two or three windows in four are dropped.
     - serious
     - Six buffers are the requirements' figure. The specification states
       that the rate holds when window ends on different carriers are at
       least 384 cycles apart, and drops are counted in ``DROPS``.
     - Bench runs ``workload`` (staggered slots, 384 cycles a burst, no
       drop) and ``aligned`` (16 of 64 windows dropped, equal to the
       model's count).
   * - R2
     - A word is read once, and its second sample would reach the
       accumulators at edge 5, one cycle over the four-cycle figure.
     - serious
     - Select straight into the lane-group registers at edge 2 with an
       odd-half register for the second sample. Lane k finishes
       2W + k + 3 cycles after the pass's first read.
     - Assertions ``a_broadcast_latency``, ``a_accumulate``,
       ``a_readout_cycle`` and ``a_reference_alignment`` in the RTL, active
       in every bench run.
   * - R3
     - One absolute threshold cannot serve unique words of different lengths.
     - serious
     - Normalized threshold for each carrier, scaled by the burst's 2W in the
       peak unit.
     - Bench run ``uwlen``: words of 1, 16, 32 and 64 symbols at one
       threshold, each detected, and noise-only windows undetected.
   * - R4
     - Delay cells on 381 SRAM inputs and four-input multiplexers in the
       readout would use most of the 12 % ECO budget once the kit update
       bans them.
     - serious
     - SRAM clock about 1.2 ns early at the slow corner, wide selects as
       AND-OR with one-hot selects, projected ECO size reported from the
       first synthesis and kept at or below 6 %.
     - ``scripts/eco_projection`` at each synthesis and pass; SRAM input hold
       slack at slow and fast in the first full pass; the ECO's change count.
   * - R5
     - A core reset after the read acknowledge clears the read data, or a
       short reset repeats an access with a side effect.
     - serious
     - Crossing data registers have no reset, each reset is at least 80 ns,
       and no register has a side effect on access.
     - Bench runs ``resets`` (each reset alone in traffic, both at the
       minimum length alone and together from random points) and
       ``transfer`` (core, cfg and both resets at each cycle of a read and a
       write, judged by the interface description's outcomes).
   * - R6
     - An all-zero window is reported as a burst, and a flat peak gives the
       divider a zero divisor.
     - minor
     - Strict comparison, a minimum-energy register, and fraction 0 for a
       zero divisor.
     - Bench run ``lags``: all-zero window, flat top, a threshold met
       exactly and energy exactly at ``EMIN``.
   * - R7
     - Facing the unique-word SRAM east would need R90, which turns its
       Metal4 supply pins parallel to the Metal5 straps.
     - minor
     - R0 or MX, pins facing the first lane group.
     - ``scripts/check_floorplan`` (macro orientations) in CI.
   * - R8
     - Sign-off's ``utilisation_pct`` counts the keep-out as core, so a core
       sized to 52 % without it reads about 49 %.
     - minor
     - The plan names its own figure, computed by the floorplan script.
     - ``scripts/check_floorplan`` in CI, seen to fail on a wrong outline.
   * - R9
     - The cell ceiling could be read as the synthesized bound.
     - minor
     - None needed. The sign-off setting ``cells`` is 62,000 and the size
       check allows 1.5 times that.
     - Cell count by unit at the first synthesis, in the runs table.
   * - R10
     - A peak at lag 0 to 2 needs resampler taps from before the window.
     - minor
     - Lag 0 lies four samples after the window start.
     - Bench run ``lags``: peaks at the first and the last lag.
   * - S1
     - Each reference symbol spans two samples, so the correlation of a
       symmetric pulse is flat between the symbol's two samples and the
       interpolated epoch is half a sample early.
     - serious
     - The epoch adds 32/64 sample to the interpolated lag (Section 4.4 of
       the plan).
     - Bench run ``epoch``: raised-cosine bursts placed at known fractional
       timings land within 8/64 of the true symbol centre (worst 5/64).
   * - S2
     - An asynchronous core reset clears the registers that drive SRAM pins
       within the macro's input hold after an edge, and a write in flight
       can reach a wrong row.
     - serious
     - Reset assertion is synchronized as well as release in functional
       mode, so the clear is a timed path from the synchronizer through
       the clear pins to the SRAM inputs.
     - ``scripts/sram_paths.tcl`` with the clear arcs enabled: reset to
       SRAM input hold +1.010 ns at fast and setup +2.162 ns at slow
       (run 6). Sign-off's own timing leaves the clear arcs out.
   * - S3
     - A table write caught by a core reset is repeated after the reset with
       a cleared table address and overwrites word 0.
     - serious
     - ``TADDR`` and ``TSTAGE`` have no reset, like the crossing's data
       registers, so a repeated access reaches the same word.
     - Bench runs ``transfer`` (a repeated access after a core reset reaches
       the same word) and ``registers`` (``TADDR`` and ``TSTAGE`` kept
       through a core reset).
   * - S4
     - An undetected neighbour larger than the peak makes the parabola
       divide by a small divisor and move the epoch by several samples.
     - serious
     - A neighbour larger than the peak gives a fraction of +32 or -32
       towards it, without division.
     - Bench run ``lags``: larger undetected neighbour on either side.

2 Speed grade findings
======================

The speed grade ``btr_150`` (Oujda-BTR burst timing estimator, Section 12)
was reviewed once, against the budgets, at the limits and across modes and
corners. Its findings S1 to S6 are listed below in the same form as G1 to
G6, in the same order, because S1 to S4 above already name the second
reading's findings. No limit of the grade was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - The grade keeps release 1.0's outline, whose 52 % start utilization
       holds only for the frozen scan netlist's 882,285 um2 of cells. Fixes
       for 6.666 ns add area, and a growth of 5 % reads 53.5 %, outside the
       0.5 point band of the released floorplan check.
     - moderate
     - The outline is the grade's area target. Start utilization is
       measured and reported with the growth by unit, and the floorplan
       check holds the grade to its own figure (Section 12.7 of the plan).
     - Floorplan check of ``btr_150`` in CI (``make check-floorplan-150``),
       52.43 % in runs 13 and 16.
   * - G2
     - The scan-enable to clock-gate path was projected at -0.45 ns. The
       scan ports keep 40 % of the period, so their input delay falls to
       2.666 ns and the path lands at about +0.36 ns.
     - minor
     - Projection table corrected. The scan budgets stay at 40 %.
     - Placed timing of ``btr_150`` in the flow's mode (run 13), sign-off
       slack in ``shift`` and ``func`` (runs 14 and 16).
   * - G3
     - The projections started from figures of the installed kit. The
       updated kit cost the ECO 0.07 ns in ``func`` and 0.21 ns in
       ``shift``.
     - minor
     - Stated in the plan (Section 12.3). A projected margin under 0.1 ns
       is not counted as closed.
     - First placement of ``btr_150`` on the updated kit (run 13).
   * - G4
     - The lane accumulators were projected from the flow's +1.78 ns, but
       the path report with sign-off parasitics gave +1.53 ns, which is
       about -0.50 ns at the new period.
     - minor
     - The projection table uses the worse figure.
     - Path report of ``btr_150`` at the slow corner, +0.845 ns (run 14),
       and the project's path check at 6.666 ns, +0.573 ns (run 16).
   * - G5
     - Ingest capture data at +1.96 ns projects to about -0.07 ns and was
       missing from the failing classes.
     - minor
     - Added to the projection table.
     - Path report at the slow corner, +0.353 ns (run 14), and the
       project's path check, +0.336 ns (run 16). Sign-off's worst ``func``
       path, +0.371 ns in run 16, is the same time plan read.
   * - G6
     - A period of 6.67 ns is 149.93 MHz, 3.3 ps longer than the period at
       150 MHz.
     - minor
     - core_clk is 6.666 ns in the locked limits and in the plan.
     - Sign-off of ``btr_150`` with ``period_ns`` 6.666 (runs 14 and 16).

3 Power derivative findings
===========================

The plan of the power derivative ``btr_lp`` (Oujda-BTR burst timing
estimator, Section 13) was reviewed once, against the released clock
figures, the measured workload and the rules for moving an enable. Its
findings P1 to P5 are listed below in the same form. No limit of the
derivative was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - P1
     - A clock tree rebuilt for power with fewer levels lowers the mean
       insertion delay. The SRAM branch cannot follow, so the advance falls
       short, or SRAM input hold needs the banned delay cells, and the chip's
       tree and the views' hold figures no longer fit.
     - serious
     - The register tree is only re-sized and re-clustered, then padded at
       its root to ``btr_eco``'s mean insertion delay, and the SRAM branch is
       advanced within the released window. No gate sits on the SRAM branch.
     - Clock report of ``btr_lp`` against ``btr_eco`` at slow and fast
       (``make check-clocks-lp``), the hand-off check of its views, and
       sign-off's hold at the SRAM inputs at the fast corner (runs 20 and
       23; the clock check passed on run 23's layout, within 0.1 ns of
       ``btr_eco`` in insertion delay, skew and SRAM advance).
   * - P2
     - The projections did not reach 8.5 mW once operand isolation already
       in the RTL, uncounted glitch power, double-counted leaf buffers and
       the gates' own power were taken out.
     - serious
     - Projections net of each gate's power, counted once by class. Idle
       gating of the waiting units comes first, and the budget rests on
       measured figures.
     - Power of ``btr_eco`` by unit and class from sign-off's instance power
       (run 18), and the same for ``btr_lp`` in runs 20 and 23, all from
       ``scripts/power_units.py``.
   * - P3
     - The plan took the workload for one burst every 384 cycles with the
       unit gates open most of the time, and left the idle third of the run
       unaddressed.
     - moderate
     - Workload phases measured. The scheduler, buffer bank and unique-word
       store get gates, and the unit gates of the peak unit and the
       resampler close while their units wait.
     - Phase shares and gate duty on the workload (run 18). Table loading
       is 29.1 % of the run and correlation 65.8 %.
   * - P4
     - An enable moved a cycle early holds its reset value in reset and in
       the first cycle after release, so a load that ``btr_eco`` makes then
       is lost. An enable built from a same-cycle port input cannot move.
     - moderate
     - Every early enable resets to the released load condition, and gates
       of registers with a non-zero reset value are open in reset. No enable
       uses a port input of the same cycle. The resampler's output register
       keeps its wider enable and hold multiplexer, because its exact enable
       would need ``dmd_ready``.
     - Lock-step check with resets of either domain at random cycles, four
       random seeds in two-state and four-state simulation
       (``make check-lockstep``), and the locked bench run ``resets``.
   * - P5
     - Neither the bench nor the equivalence check compares the derivative
       with the released block, so a gate that misses a load outside valid
       cycles or in a register-port collision passes.
     - moderate
     - Lock-step simulation of the released and patched RTL compares every
       output in every cycle. No difference is allowed
       (``tests/cases/lockstep_allowed.txt`` is empty).
     - ``make check-lockstep`` in CI on all 13 bench runs, the two ingest
       cases and four random seeds, and ``make check-lockstep-fail``, which
       fails on ``tests/cases/lockstep_drop_load.patch``.

4 Functional ECO findings
=========================

The plan of the functional ECO ``btr_fe`` (Oujda-BTR burst timing
estimator, Section 14) was reviewed once, against the released RTL, bench,
flow, sign-off configurations and documents. The counted event, its carrier
and its timing were found right: the descriptor register still holds the
carrier in the cycle after the beat, and the count is taken on valid and
ready, so back-pressure cannot count twice. The findings F1 to F5 are
listed below in the same form. No limit of the ECO was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - The released bench writes random data to every unlisted address
       below 32, 0x0E among them, and expects 0 back, so it fails on
       ``btr_fe``. A lock-step allowance on the whole ``reg_rdata`` port
       would pass a broken read at any address in any cycle.
     - serious
     - The lock-step check of ``btr_fe`` is driven by the patched bench and
       allows ``reg_rdata`` to differ only while ``reg_ack`` is high for a
       read of 0x0E (``tests/cases/lockstep_allowed_fe.txt``).
     - ``make check-lockstep-fe`` in CI and in ``make signoff``, and
       ``make check-lockstep-fe-fail``, which fails when ``BURSTS`` reads
       the counts, when read data stay on the port after the acknowledge
       and when the allowance loses its address.
   * - F2
     - The new flops lengthen one core_clk chain, but the ECO flow copied
       the frozen chain file and the integration notes gave the frozen
       chain order, so the chip would test with a stale description. The
       hand-off list left out the abstract.
     - serious
     - The chain description is traced from the ``btr_fe`` netlist, and the
       abstract and every timing view are written again from the ECO
       database and handed over. Chain 1 grows from 910 to 943 flops, in
       ``shift`` only.
     - ``make fe-chains`` (``scripts/scan_chains.py``, which reproduces the
       released chain file from ``btr_eco``'s netlist), the scan shift
       through every chain of the ``btr_fe`` netlist in
       ``make own-checks-fe``, and ``make check-handoff-fe`` on the new
       views (run 27).
   * - F3
     - Copying the changed read register's whole fan-in cone replaces
       ``u_regs``' read select and counts it as removed and added, near the
       budget. The budget's base was the frozen 54,167 instances, where
       ``btr_eco`` has 54,317.
     - moderate
     - The released read select stays, and the counts enter through a term
       of their own at the read register's input. Only gates that
       ``btr_eco`` lacks are copied. The budget is 1,086 of 54,317, counted
       before routing and at sign-off.
     - ``make check-changes-fe-placed`` and ``make check-changes-fe``:
       310 and 311 instances added, none removed, resized or moved
       (0.57 %), 609 spare cells apart (run 27). Sign-off's ``frozen``
       check found no released cell moved or removed.
   * - F4
     - Leaves are clustered at the fanout limit of eight, so new flops on
       existing leaves fail the electrical check. A flop on a leaf behind
       the resampler's busy gate keeps its value after the undetected beat,
       and the count rises in every cycle until the next burst.
     - serious
     - Five new ungated leaf buffers on tree nets with room, each new flop
       on the clock that its RTL register uses, and scan-enable and reset
       twins where the nets were full.
     - Sign-off's ``electrical`` and ``equiv`` checks on ``btr_fe`` (run
       27), and the clock report against ``btr_eco``: mean insertion delay
       +0.001 ns at slow and 0.000 ns at fast, SRAM advance unchanged.
   * - F5
     - The interface specification serves every level and says that
       unlisted addresses read 0, so adding the register without naming its
       level makes the released levels contradict their specification and
       locked bench.
     - moderate
     - The register's row names ``btr_fe`` alone, and the other levels keep
       the read-0 rule.
     - The released bench on ``btr``, ``btr_eco``, ``btr_150`` and
       ``btr_lp``, and the patched bench on ``btr_fe``, all in CI.

5 Metal-only ECO findings
=========================

The plan of the metal-only ECO ``btr_mo`` (Oujda-BTR burst timing
estimator, Section 15) was reviewed once, against the released RTL,
patches, ECO flow, sign-off configurations and documents. The logic was
found right: the registered ``burst_event`` and not ``miss_event`` is a
taken beat with ``dmd_sob`` set and ``dmd_eob`` clear, the ``REV`` term has
the structure of the ``MISSES`` term, and the spare clusters near ``u_regs``
hold enough kinds for the decode. The findings M1 to M5 are listed below in
the same form. No limit of the ECO was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - M1
     - The ``BURSTS`` change has no register of its own, and ``btr_fe``'s
       ``BURSTS`` cone was synthesized on the kit as installed, so a diff
       of the registers' cones against the resynthesized netlist differs
       gate for gate and asks for a 16-bit incrementer, for which the die
       holds 29 XOR2 spares. ``btr_fe``'s patch script follows only new
       registers and named joins, so it would drop the change silently.
     - serious
     - Both changes are named terms that synthesis keeps: ``count_event``
       takes every ``u_regs`` load of ``burst_event``, and ``rev_read`` is
       joined at bit 0 of the read register. Only their cones are mapped
       onto spares, by ``flow/mo_map.py``, which stops on a term that the
       netlist lacks.
     - The ECO's lists of spares used and nets changed (run 30: seven
       spares, 22 nets), sign-off's ``equiv`` against the resynthesized
       netlist and ``rtl`` against the patched RTL, the equivalence check
       of the final netlist with the patched RTL, and the patched bench on
       the final netlist (sign-off's ``gatesim``).
   * - M2
     - The design holds a fanout limit of eight, which sign-off's
       electrical check enforces, and a spare input on ``burst_event``,
       ``miss_event``, ``hold_addr`` or ``register_read`` can take a full
       net to nine, where no new buffer is allowed.
     - serious
     - A boundary of the cut is taken only from a net, or a buffered copy
       of the same function, with room, and the stage stops when a joined
       net passes eight. A full net would be split by a spare buffer.
     - Sign-off's ``electrical`` check on ``btr_mo`` (run 30), and the
       spare-use list, which gives each joined net's fanout before and
       after (largest 6, on ``hold_addr[1]``). No net needed a split.
   * - M3
     - A lock-step allowance at 0x0D counted at the ports fails correct
       RTL: a core reset during the acknowledge leaves ``btr_fe``'s
       captured value on the cfg side against a count cleared to 0, and an
       undetected beat before the read executes is not in the captured
       value, which the ports cannot place behind the synchronizer.
       Loosening the rule would pass wrong reads.
     - serious
     - The allowance is a count kept in the core domain from ``btr_fe``'s
       ``miss_event``, cleared by its ``BURSTS`` write (which wins over a
       same-cycle event) and by core reset, latched when its read register
       loads for a read of 0x0D, and compared modulo 2^16.
     - ``make check-lockstep-mo`` in CI and in ``make signoff``, with resets
       at random cycles, and ``make check-lockstep-mo-fail``, which fails on
       a wrong read at another address, on a ``BURSTS`` difference of the
       wrong size and on an allowance line without its address.
   * - M4
     - A project script that fails on any GDS difference below Metal1
       repeats sign-off's ``frozen`` check of ``base_layers``, and the
       grid's TopMetal1 is left unheld.
     - serious
     - The GDS comparison (``scripts/mask_layers.py``) only writes the
       hand-off list of mask layers that differ, and fails only when it
       cannot read. Sign-off's ``[frozen]`` table holds TopMetal1 and
       TopVia1 as layers.
     - Sign-off's ``frozen`` check on ``btr_mo`` (run 30: base layers,
       ports, pins, pin order, outline, clock tree and both layers held, no
       cell added, removed, resized or moved), and the mask-layer list in
       the hand-off views and the integration notes, Section 14.
   * - M5
     - The interface specification timed ``MISSES`` in the cycle in which
       ``BURSTS`` counts the same beat, which ``btr_mo`` no longer does. The
       hand-off list left out the abstract and the constraints, CI already
       ran 38 minutes under load against its 20-minute aim, and the plan
       named no CI steps for the new level.
     - moderate
     - Both counters are timed from the taken beat by themselves
       (interface specification, Section 3.3). The abstract and the
       constraints of both modes are handed over. CI runs the patched
       bench, the lock-step check, synthesis with the equivalence check and
       the early sign-off of ``btr_mo``, and its time is taken on an idle
       machine.
     - The patched bench's ``MISSES`` and ``BURSTS`` cases on ``btr_mo``,
       ``make check-handoff-mo`` on the new views, and the CI run time in
       the runs table.
