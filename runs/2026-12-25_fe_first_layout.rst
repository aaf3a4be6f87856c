.. ======================================================================
.. 2026-12-25_fe_first_layout.rst : first layout and sign-off of btr_fe
.. ======================================================================

==========================================
Functional ECO btr_fe, first layout
==========================================

1 Run
=====

Run 27 built the functional ECO ``btr_fe`` on ``btr_eco``'s routed database
of run 25 with ``make fe-eco`` (eight flow threads), from the flow of commit
11b9828 with the two fixes of Section 2, and ran ``make signoff-fe
SIGNOFF_CORES=8``. The ECO stage took about 3 minutes. Sign-off took 31
minutes and gave:

::

   FAIL  gatesim      22 of 24 items passed, 1138 s
           fail synth/test=registers,seed=2: fails from seed2, ones: BENCH FAIL, after: [1067745.4 ns]
           cycle 122730 MISMATCH registers: MISSES request at cycle 122709, predicted 122708; the case is mis-built
           fail final/test=registers,seed=2: (the same)
   PASS  mutants      2 of 2 items passed, 1414 s
   PASS  drc          3 of 3 items passed, 1799 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL btr_fe (not signed off): 30 passed; failed: gatesim, record; not applicable: levels, faults

Every other check passed, among them ``frozen`` (7 of 7), ``equiv``,
``rtl``, ``slack``, ``electrical``, ``clocks``, ``power``, ``ir``, ``drc``
and ``lvs``. The project's own checks passed: the change count before
routing and at sign-off, the chain file traced from the netlist, scan
shift through every chain, four-state reset, hold share, clocks against
``btr_eco``, SRAM and reset paths, footprint, banned cells, the
equivalence of the final netlist with the patched RTL, the hand-off views
and their check, and the bad inputs of the new checks.

2 Causes and fixes
==================

The first ECO databases, built in scratch folders before run 27, showed
three faults.

The repair on the placement estimate passed the count paths from the
resampler's descriptor register to ``u_regs``, about 1 mm, with 1.1 ns to
spare, but after routing they closed with +0.33 ns at the flow's
extraction. A second repair now runs on the routed change with extracted
wires, and the change is routed again. A setup margin of 0.8 ns in that
repair strung 185 rebuffer cells on the paths and moved six released
cells by one site, since the repair legalized around held cells. The
margin is now 0.5 ns, and the released cells are locked as well as held
during repair.

Sign-off's ``electrical`` check failed on ``dmd_ready``, which reached a
copied gate with no port buffer between. The patch now takes an input port
behind its port buffer wherever ``btr_eco`` has one.

Sign-off's ``frozen`` check counted 67 clock-tree changes: the five new
leaf buffers, the 33 flops on them and the 29 spare flops, whose clock pins
are tied low. They are listed by pattern under ``except`` in
``signoff/btr_fe.toml``.

The figures at each step are listed below, from the flow's extraction.

=============================================  ============  ===========  =====
Step                                           Setup, slow   Added cells  Moved
=============================================  ============  ===========  =====
Repair on the placement estimate only          +0.42 ns      320          0
The same with a setup margin of 0.8 ns         +0.33 ns      312          0
Second repair on extracted wires, margin 0.8   +1.42 ns      497          6
Margin 0.5 ns, released cells locked           +0.70 ns      311          0
The same, ports behind their buffers (run 27)  +0.64 ns      311          0
Sign-off of run 27                             +0.684 ns     311          0
=============================================  ============  ===========  =====

3 Results
=========

The changes against ``btr_eco`` by kind are listed below. Sign-off's
``frozen`` figures count the 609 spare cells among the added cells (919 in
all, 986 nets rerouted).

=========================================  =========
Change                                     Instances
=========================================  =========
``MISSES`` and miss-event flops            33
Gates copied from the new netlist          189
Joins at the read register's input         32
Leaf, reset and scan-enable buffers        15
Repair buffers and an antenna diode        42
Total added, 0.57 % of 54,317              311
Removed, resized, moved                    0
=========================================  =========

The mean core_clk insertion delay is 2.184 ns at slow and 0.921 ns at fast
against ``btr_eco``'s 2.183 and 0.921 ns, and the SRAM advance is
unchanged. The sign-off figures are in the integration notes, Section
13.5.

4 Open
======

The ``registers`` run of the patched bench predicts the cycle of a
``MISSES`` request from its own model of the crossing. From a random start
state or all ones it is off by one cycle, so the bench run fails on both
netlists in ``gatesim``, and the four-state run of the lock-step check
fails on the same run with no lock-step difference. The failing line is
the bench's check of its own timing assumption, not a comparison with the
model, so the fault lies in the bench patch, which is written apart from
the RTL. ``record`` fails until
``runs/signoff.csv`` holds rows for ``btr_fe``.
