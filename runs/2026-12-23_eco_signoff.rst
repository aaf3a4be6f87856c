.. ======================================================================
.. 2026-12-23_eco_signoff.rst : kit-update ECO and its sign-off
.. ======================================================================

==============================================
Run 7: kit-update ECO and sign-off of btr_eco
==============================================

1 Run
=====

The ECO of commit 1619c75 ran on the frozen database of run 6. Its setup
derived from the installed kit the cell set without the three delay cells,
``sg13g2_mux4_1`` and ``sg13g2_buf_1``, and the RC with 10 % more
capacitance on Metal2 to Metal5, for the flow and for sign-off's extraction.
The ECO stage took under a minute, and ``signoff run signoff/btr_eco.toml``
gave SIGNOFF PASS with 30 checks passed in 28 minutes.

2 Report
========

The closing lines of the report are quoted below.

.. code-block:: none

   PASS  frozen       5 of 5 items passed, 212 s
   PASS  corners      15 of 15 items passed, 348 s
   PASS  slack        39 of 39 items passed, 348 s
   PASS  drc          3 of 3 items passed, 1653 s
   SIGNOFF PASS btr_eco: 30 passed; not applicable: rebuilt, levels, faults, record

3 Changes
=========

The changes that ``scripts/eco_changes.py`` counted are listed below, each
instance once.

===========================  ==================  =====
Change                       To                  Count
===========================  ==================  =====
``sg13g2_buf_1``             ``sg13g2_buf_2``        9
``sg13g2_dlygate4sd1_1``     ``sg13g2_buf_2``       82
``sg13g2_dlygate4sd2_1``     ``sg13g2_buf_2``        7
``sg13g2_dlygate4sd3_1``     ``sg13g2_buf_2``        3
hold buffers added           ``sg13g2_buf_2``      150
removed, moved                                       0
total                        of 54,167             251
===========================  ==================  =====

The total is 0.46 % of the frozen instances against the 12 % budget. No
banned cell is left, and the macros, pins, die and rows are unmoved.
Sign-off's own frozen figures read 150 added, 101 resized and 3 moved,
because it also counts the few resized cells that legalization shifted; each
of those is one of the 251 already. The frozen flow kept ``sg13g2_buf_1``
out of its repairs, so the ECO had 101 banned instances to replace instead
of about 4,800 (run of the flow with ``buf_1`` allowed: 9.4 % projected).

4 Figures
=========

The figures before and after the ECO are listed below, both from sign-off,
the ECO one with the updated extraction rules.

==================================  ================  ================
Figure                              Frozen (run 6)    ECO (run 7)
==================================  ================  ================
Wire capacitance, slow              474.0 pF          520.7 pF
Setup slack, func, slow             +1.628 ns         +1.558 ns
Setup slack, worst mode             +0.374 ns         +0.160 ns (shift)
Hold slack, fast                    +0.042 ns         +0.094 ns
Hold-buffer share (own script)      0.039 %           0.180 %
Cells placed, cell area             54,158, 957,729   54,308, 958,600
Power, workload                     53.8 mW           54.5 mW
Static IR drop                      0.064 %           0.066 %
DRC markers, router violations      0, 0              0, 0
==================================  ================  ================

Wire capacitance rose 9.9 % at the slow corner, which shows that sign-off's
extraction read the updated rules. The hand-off views of the ECO database,
with the list of changed cells, are written by ``make handoff-eco``.
