.. ======================================================================
.. 2026-12-25_mo_first_layout.rst : first layouts and checks of btr_mo
.. ======================================================================

==========================================
Metal-only ECO btr_mo, first layouts
==========================================

1 Runs
======

Runs 30 and 32 built the metal-only ECO ``btr_mo`` on ``btr_fe``'s routed
database of release 1.3 (run 28's build, copied) with ``make mo-eco`` on
eight flow threads, and ran sign-off in parts, since the bench patches of
``btr_mo`` were not yet written for the first. The ECO stage takes under
three minutes, about half of it in the two extractions of its path report.

Run 30 (commit a2a198c) placed each gate on the free spare of its kind
nearest to the centre of its nets' cells. It used seven spares and changed
22 nets, with no route or antenna fault (the global router moved one
changed net up a layer against an antenna). Sign-off ran its layout and
logic checks on it, and every one passed:

::

   PASS  frozen       8 of 8 items passed, 88 s
   PASS  slack        39 of 39 items passed, 154 s
   PASS  equiv        6 of 6 items passed, 88 s
   PASS  lvs          12 of 12 items passed, 604 s
   PASS  rtl          7 of 7 items passed, 629 s
   PASS  drc          3 of 3 items passed, 1764 s
   ERROR ir           0 of 1 items passed, 102 s
           error run: the design's bench: there is no file build/btr_mo/tb/btr_model.sv
   SIGNOFF FAIL btr_mo (not signed off): 19 passed; failed: ir, goals

``ir`` and the burst-rate goal need the bench, which did not exist yet.
``frozen`` reported no change in base layers, ports, pins, pin order,
outline, clock tree, TopMetal1 or TopVia1, with 0 cells added, removed,
resized or moved. DRC ran all 862 rules of the kit's deck.

2 Cause and fix
===============

Sign-off's worst setup slack of run 30 fell from ``btr_fe``'s +0.684 ns
to +0.446 ns, on a path from ``hold_addr[2]`` to a ``MISSES`` count. The
cut of ``rev_read`` takes the address decode ``fe__020592_``, which also
feeds the ``MISSES`` write, and its NAND2 spare stood in cluster 1, 170 um
from the decode's drive-1 driver. The centre of the nets' cells is a poor
measure when one gate's nets run to two places, so run 32 (commit
b58cd84) chooses for each gate the free spare that gives its nets the
shortest half-perimeter wire, in passes until no choice changes (three),
and the path report gained the slack through every ``btr_fe`` net that a
spare input joins. The decode still had its nearest NAND2 in cluster 1,
and the slack moved as listed below.

=============================================  ============  ========  ========
Figure                                         ``btr_fe``    Run 30    Run 32
=============================================  ============  ========  ========
Sign-off setup, ``func``, slow                 +0.684 ns     +0.446    +0.401
Sign-off hold, fast                            +0.094 ns     +0.094    +0.093
Flow slack through ``fe__020592_``             +0.806 ns     (none)    +0.387
Flow slack at ``core_rdata[0]``                +2.731 ns     +2.034    +2.087
Nets changed                                   (none)        22        23
=============================================  ============  ========  ========

The path closes, but with 0.28 ns less than ``btr_fe``'s worst. A cut that
avoids the decode would read more of ``u_regs``' registers, whose nets are
as far from the spares, and was not tried.

3 Run 32 checks
===============

On run 32's layout sign-off ran its function, power and frozen checks with
the bench patches as they stood (``--only
lock,design,bench,coverage,mutants,gatesim,power,ir,goals,frozen``, 12
cores): bench 16 of 16, coverage, mutants (93.3 % of all logic, the six
released survivors), gatesim 24 of 24, power 54.71 mW, ``ir`` and
``frozen`` passed, and the burst rate read 384 cycles. The die-area goal
was reported as not measured, since that part of the run has no layout
figures. The own checks run by hand on run 30's layout passed: the chains
traced from the netlist against ``btr_fe``'s description, scan shift,
four-state reset, the SRAM and reset paths, and the clocks against
``btr_fe`` with run 30's sign-off parasitics (all figures equal to the
thousandth).

The whole sign-off of ``btr_mo`` in one call is part of the release run.

4 Bench of the change
=====================

The bench change is three patches on a copy of ``btr_fe``'s patched bench
(``eco/btr_mo``). Its new cases sit in existing runs: REV read after reset
and after each reset, and written with four values (``registers``,
``resets``); detected and undetected bursts on every carrier with
``BURSTS`` and ``MISSES`` read about every 40 cycles in traffic; ``BURSTS``
written to 0xFFFE and wrapping between undetected beats; 44 race points of
reads and writes of both counters against both kinds of beat, the
same-cycle writes among them; and the counts held through a cfg reset and
cleared by a core reset. The sum of ``BURSTS`` and the four ``MISSES``
counts is checked against the descriptors sent in ``registers``,
``resets``, ``workload``, ``backpressure`` and ``random``.

On ``btr_mo``'s RTL sign-off's bench passed 16 of 16, and the rewrite run
passed in a compiled build and in four states. Fourteen hand mutants of
the change, each a copy of the patched RTL that was never committed, were
run in both simulators. Each failed at least one run, as listed below.

=================================================  ===============================================
Mutant                                             Runs that fail
=================================================  ===============================================
``count_event`` = ``burst_event``                  abandon, backpressure, lags, random, registers,
                                                   resets, uwlen, workload
``count_event`` = ``miss_event``                   all but resets and transfer
REV at 0x0F, REV at 0x0B                           registers, resets
REV reads 0                                        registers, resets
REV a writable register                            registers
REV drives all 32 bits                             registers, resets
event wins over a same-cycle ``BURSTS`` write      registers
``BURSTS`` write lost on any event                 registers
``MISSES`` event lost on a ``BURSTS`` write        registers
``MISSES`` one cycle late                          registers
``BURSTS`` one cycle late                          registers
``BURSTS`` stops at 0xFFFF                         abandon, registers
miss event one cycle late in the resampler         as the first mutant
=================================================  ===============================================

``btr_fe``'s RTL fails 8 of the 13 runs on this bench, first on REV
reading 0 and then on ``BURSTS`` counting undetected bursts. The race
checks run in ``registers`` on one seed. The counters' timing is taken
from the read request at 8.70 ns, and the sum check skips a stretch with a
wrap, a saturation or a write, so the races leave it nothing to check in
``registers``.
