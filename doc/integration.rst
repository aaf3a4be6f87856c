.. ======================================================================
.. integration.rst : notes for integrating btr into the chip
.. ======================================================================

==============================
Oujda-BTR integration notes
==============================

1 Block
=======

``btr`` is one flat hard block on IHP SG13G2 with its own outline, pins and
supply grid, and nine SRAM macros inside. It takes the channelizer stream on
its west edge and sends the demodulator stream from its east edge below the
north-east keep-out, which is left free for the chip's process monitor. The
register port and the scan ports are on the south edge.

The block comes in the six levels listed below. The chip takes ``btr_eco``, or in its place ``btr_150``, ``btr_lp``,
``btr_fe`` or ``btr_mo``, all in one footprint. Every figure below names
the run that gave it, as listed in the runs table (Oujda-BTR runs,
Section 1), and the releases are listed in Oujda-BTR releases, Section 1.

============  ==========================================================  ==========  =======
Level         Database                                                    core_clk    Section
============  ==========================================================  ==========  =======
``btr``       frozen database, a run of the flow                          8.70 ns     2.1
``btr_eco``   kit-update ECO of ``btr``'s routed database                 8.70 ns     10
``btr_150``   150 MHz grade, a run of the flow on the updated kit         6.666 ns    11
``btr_lp``    power derivative with clock gates, a run of the flow on     8.70 ns     12
              the updated kit
``btr_fe``    functional ECO of ``btr_eco``'s routed database, adding     8.70 ns     13
              the register ``MISSES``
``btr_mo``    metal-only ECO of ``btr_fe`` on its spare cells             8.70 ns     14
============  ==========================================================  ==========  =======

The views of all six levels come from layouts of the RTL whose ingest unit
was mended after release 1.4. Those of ``btr``, ``btr_eco``, ``btr_150``,
``btr_fe`` and ``btr_mo`` were written from the layouts of run 36, and
those of ``btr_lp`` (commit 6734c1e) from its layout with the released
register tree options (Section 12.4), signed off in run 38. Run 39,
``make signoff`` from a clean checkout of commit 18993f0, rebuilt all six
layouts byte for byte. The pins, outline and keep-out of every level are
those of release 1.4.

Sign-off of run 39 gave SIGNOFF PASS on ``btr`` with 30 checks passed, and
on ``btr_eco``, ``btr_150``, ``btr_lp``, ``btr_fe`` and ``btr_mo`` with 31
each, and every project check of the run passed. Figures below that name
run 37 or run 38 were measured on the same layouts.

2 Hand-off views
================

2.1 Views
---------

The views of the ECO database are listed below. The abstract, the Liberty
views and the change list are committed under ``views/btr_eco/``, and the
abstract and Liberty views of the frozen database under ``views/btr/``. The
ECO database has Liberty views of both modes, and the frozen database keeps
the ``func`` views it was released with. Sign-off holds each committed copy
to the one that it rebuilds. The other views are built by
``make handoff-eco``.

==================  ================================  ==============================================
View                File                              Content
==================  ================================  ==============================================
GDS                 ``btr.gds``                       layout merged with the kit's cell and SRAM
                                                      layouts
LEF abstract        ``btr.lef``                       outline, signal pins on Metal2 to Metal4,
                                                      obstructions on Metal1 to TopMetal1 outside
                                                      the keep-out, supply pins on TopMetal1
Liberty, ``func``   ``lib/btr_CORNER.lib``            timing model at each corner (Section 6.1)
Liberty, ``shift``  ``lib/btr_shift_CORNER.lib``      timing model of scan shift at each corner
                                                      (Section 6.5)
Netlist             ``btr.v``                         Verilog of the layout with the scan chains,
                                                      fill cells left out
Scan chains         ``scan_chains.tsv``               chain, clock, ports and shift position of
                                                      each scan flop
SPEF                ``spef/btr_CORNER.spef``          sign-off extraction of run 37 with the updated
                                                      rules, max RC at slow, nominal at typical,
                                                      min RC at fast
SDC                 ``sdc/btr_func.sdc``,             constraints of the modes ``func`` and
                    ``sdc/btr_shift.sdc``             ``shift``, naming ports and clocks only
ECO changes         ``eco_changes.txt``               every instance that the ECO changed, once,
                                                      with its cell before and after and each kind
                                                      of change it had (Section 10)
==================  ================================  ==============================================

``CORNER`` is one of ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``.

2.2 Building and checking
-------------------------

The views are built and checked by the make targets below.

==================================  ===========================================================
Target                              Result
==================================  ===========================================================
``make handoff``                    views of the frozen database in ``build/handoff/``
``make eco``                        ECO database and its GDS in ``build/eco/``
``make signoff-eco``                ECO abstract and Liberty views, then the sign-off of
                                    ``btr_eco`` and the change check of Section 10
``make handoff-eco``                every view of the ECO database in ``build/eco/handoff/``
``make views``                      copies of the views to be committed, in ``views/btr/``
                                    and ``views/btr_eco/``
``make check-views``                the committed copies against the views last built
``make check-handoff``              the ECO views read as the chip reads them, with the
                                    comparison of Section 6.3
``make check-abstract-selftest``    a copy of the abstract with four planted faults, a pin
                                    moved off its edge, a supply pin on Metal5, an obstruction
                                    in the keep-out and an opening outside it, each of which
                                    must be rejected
==================================  ===========================================================

``make handoff-eco`` stops unless the ECO sign-off read this very layout
(``build/eco/eco.def``), so the SPEF handed over is always sign-off's own
extraction of it. Each abstract is checked as it is written for 201 signal
pins on their planned edges, supply pins on TopMetal1 alone, no pin or
obstruction in the keep-out, obstructions on Metal1 to TopMetal1 over the
rest of the block but for the landings round the supply pins, and no shape
on TopMetal2.

3 Outline and keep-out
======================

The outline, core and keep-out are listed below in the block's coordinates,
with the origin at the lower-left corner of the die. They are the frozen
outline of the specification (Oujda-BTR burst timing estimator,
Section 10.1), which every level of runs 37 and 38 shares.

=====================  ======================  ======================  ==================
Area                   Lower left (um)         Upper right (um)        Size (um)
=====================  ======================  ======================  ==================
Die                    0.00, 0.00              2,166.72, 1,455.30      2,166.72 x 1,455.30
Core                   10.08, 11.34            2,156.64, 1,443.96      2,146.56 x 1,432.62
Keep-out, core part    1,727.52, 1,084.86      2,156.64, 1,443.96      429.12 x 359.10
Keep-out, to the edge  1,727.52, 1,084.86      2,166.72, 1,455.30      439.20 x 370.44
=====================  ======================  ======================  ==================

The routing blockages of the keep-out reach the die edge, so the whole
north-east corner from (1,727.52, 1,084.86) is the chip's. What the block
holds there and what the chip may put there are listed below.

==================  =========================================  =================================
Layer or use        Block                                      Chip
==================  =========================================  =================================
Placement           no rows, cells or macros                   may place the process monitor
Metal1 to Metal5    no wires, routing blockage on each layer   may route
TopMetal1           no straps, the straps below it end at      may route
                    y = 1,083.22
TopMetal2           none anywhere in the block                 may route, and carries the
                                                               chip's grid over the block
Supply              no strap of the block's grid               supplies the monitor from its own
                                                               grid
==================  =========================================  =================================

The abstract has no obstruction inside the keep-out on any layer. The nearest
shapes of the block are the TopMetal1 strap ends 1.64 um below the keep-out
and the coefficient SRAM, whose top edge lies at y = 1,081.18. Block wires
on Metal1 to Metal5 run up to the keep-out's west and south edges, which the
abstract covers as obstruction, so the chip's shapes keep their spacing from
those edges. The placement blockage west of the keep-out, from
(1,379.68, 1,081.18) to (1,727.52, 1,443.96), is inside the block and routed
by it.

4 Pins
======

4.1 Signal pins
---------------

The 201 signal pins are listed below by edge, with the external delay of
each group in ``func`` mode from the constraints. Each pin shape is 0.20 um
wide and 0.72 um deep. The position is the range of pin centres, in y on the
west and east edges and in x on the south edge, read from the ECO abstract of
run 37. The pin shapes of every level equal those of release 1.4. No pin lies
on the north edge.

=====  ==============  ===  ====  ======================  =====================  =========  ===========
Edge   Pin             Dir  Bits  Layer                   Position (um)          Clock      Delay (ns)
=====  ==============  ===  ====  ======================  =====================  =========  ===========
west   ``core_clk``    in   1     Metal3                  716.94                            clock
west   ``core_rst_n``  in   1     Metal3                  243.18                 core_clk   max 8.70
west   ``chn_valid``   in   1     Metal3                  269.22                 core_clk   3.5
west   ``chn_ready``   out  1     Metal3                  270.06                 core_clk   3.5
west   ``chn_data``    in   32    Metal3                  270.90 to 478.38       core_clk   3.5
west   ``chn_tag``     in   6     Metal3                  266.70 to 371.70       core_clk   3.5
west   ``chn_sob``     in   1     Metal3                  277.62                 core_clk   3.5
west   ``chn_eob``     in   1     Metal3                  286.02                 core_clk   3.5
west   ``sfc_count``   in   24    Metal3                  244.02 to 330.54       core_clk   4.3
east   ``dmd_valid``   out  1     Metal3                  548.10                 core_clk   3.9
east   ``dmd_ready``   in   1     Metal3                  547.26                 core_clk   3.9
east   ``dmd_data``    out  32    Metal3                  532.98 to 707.70       core_clk   3.9
east   ``dmd_sob``     out  1     Metal3                  543.90                 core_clk   3.9
east   ``dmd_eob``     out  1     Metal3                  552.30                 core_clk   3.9
south  ``cfg_clk``     in   1     Metal4                  1,092.96                          clock
south  ``cfg_rst_n``   in   1     Metal2                  1,187.04               cfg_clk    max 8.70
south  ``reg_req``     in   1     Metal2                  1,265.76               cfg_clk    11.0
south  ``reg_ack``     out  1     Metal4                  1,282.08               cfg_clk    11.0
south  ``reg_wr``      in   1     Metal2                  1,254.24               cfg_clk    11.0
south  ``reg_addr``    in   8     Metal2 (2), Metal4 (6)  1,223.52 to 1,282.08   cfg_clk    11.0
south  ``reg_wdata``   in   32    Metal2 (17), Metal4     1,226.40 to 1,264.80   cfg_clk    11.0
                                  (15)
south  ``reg_rdata``   out  32    Metal2 (16), Metal4     1,265.76 to 1,281.12   cfg_clk    11.0
                                  (16)
south  ``scan_en``     in   1     Metal2                  1,007.52               core_clk   3.48
south  ``scan_mode``   in   1     Metal2                  1,068.96               core_clk   3.48
south  ``scan_in``     in   9     Metal2 (5), Metal4 (4)  883.68 to 887.52       both       3.48, 8.00
south  ``scan_out``    out  9     Metal2 (6), Metal4 (3)  1,039.20 to 1,136.16   both       3.48, 8.00
=====  ==============  ===  ====  ======================  =====================  =========  ===========

The delays are the maximum external delays of the specification (Oujda-BTR
ports and registers, Section 1), and every minimum is 0. Scan ports have
40 % of their clock's period, so chains 0 to 7 have 3.48 ns on core_clk and
chain 8 has 8.00 ns on cfg_clk. ``scan_en`` and ``scan_mode`` are held at 0
in ``func`` mode. Each reset port has no budget and only a bound of 8.70 ns
from the port into the block. In ``shift`` mode every port has 16.0 ns, 40 %
of the 40 ns period. Sign-off drove the clock ports with ``sg13g2_buf_8`` and
the other inputs with ``sg13g2_buf_4``, and loaded every port with 15 fF.

4.2 Supply pins
---------------

The supply pins are the vertical TopMetal1 straps of the block's grid,
listed below from the ECO abstract of run 37, equal to release 1.4's at every
level. The chip's TopMetal2 grid
connects to them where it crosses.

=====  =========  ==========  ==========  ===================  ======  ==========================
Net    Layer      Width (um)  Pitch (um)  First centre x (um)  Straps  Span in y (um)
=====  =========  ==========  ==========  ===================  ======  ==========================
VSS    TopMetal1  2.40        75.60       24.08                29      11.12 to 1,444.18
VDD    TopMetal1  2.40        75.60       61.88                28      11.12 to 1,444.18
=====  =========  ==========  ==========  ===================  ======  ==========================

The first VSS strap is offset 14.00 um from the core's west edge, and each
VDD strap lies 37.80 um east of a VSS strap. The six straps of each net at
x = 1,723.88 um and east of it stop at y = 1,083.22 below the keep-out. Strap
ends vary by up to 0.41 um, and the abstract gives each one. Inside the
block the grid continues on horizontal Metal5 straps and Metal1 rails.

5 Clocks
========

Each clock drives a tree of its own from its pin. The insertion delay and
skew at the registers of the ECO database are listed below for run 37. The
mean arrival and the skew at the port registers come from the sign-off of
``btr_eco``. The minimum, maximum and skew over all registers come from the
project's clock report on the same database with sign-off's parasitics,
without derates, which run 37 wrote for the clock check of ``btr_lp``.
That report reads the mean insertion delay of core_clk 0.013 to 0.023 ns
above sign-off's (2.246, 1.412 and 0.945 ns).

==========  ======  ===============  ===============  ==========  ================
Clock       Corner  Mean (ns),       Min to max (ns)  Skew (ns)   Port registers,
                    sign-off                                      skew (ns)
==========  ======  ===============  ===============  ==========  ================
core_clk    slow    2.223            2.161 to 2.295   0.133       0.079
core_clk    typ     1.394            1.349 to 1.443   0.095       0.059
core_clk    fast    0.932            0.900 to 0.966   0.066       0.042
cfg_clk     slow    0.473            0.474 to 0.483   0.009       0.005
cfg_clk     typ     0.298            0.299 to 0.304   0.006       0.003
cfg_clk     fast    0.201            0.202 to 0.206   0.004       0.002
==========  ======  ===============  ===============  ==========  ================

The clock slew at the registers is at most 46.2 ps at the typical corner
(sign-off, run 37). The clock pins of the nine SRAMs hang on an early branch
of the core_clk tree, so the macros see the clock before the mean register
arrival by the advance listed below (clock report, run 37). The branch is
sized for the slow-corner window of 1.05 to 1.35 ns, which covers the SRAMs'
input hold (the specification, Section 10.5).

======  ======================
Corner  SRAM advance (ns)
======  ======================
slow    1.208 to 1.295
typ     0.753 to 0.809
fast    0.499 to 0.535
======  ======================

6 Boundary timing
=================

6.1 Timing model
----------------

The Liberty views are written from the ECO database, one corner and one
mode to a session, so that each view holds that corner's own
clock-to-output delays. The contents of the ``func`` views are listed
below, and Section 6.5 gives where the ``shift`` views differ.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Library and cell            ``btr_CORNER``, cell ``btr``
Corners                     slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C
Reference point             the block's clock pins, ``core_clk`` and ``cfg_clk``
Clocks inside the block     propagated, so the insertion delay of Section 5 is
                            inside every arc
Parasitics                  extracted in the view's own session with the rules
                            that the ECO sign-off reads at that corner
Constraints                 ``sdc/btr_func.sdc`` without its driving cells
SRAMs at the fast corner    the kit's -55 C SRAM views, since the kit has no
                            -40 C ones, as in sign-off
Inputs                      setup and hold arcs to their clock pin
Outputs                     clock-to-output arcs from their clock pin
Reset ports                 setup arcs only, since their hold is not timed
``scan_en``, ``scan_mode``  no arcs, since both are constant in ``func``
Other mode                  ``shift`` in ``lib/btr_shift_CORNER.lib``
==========================  ====================================================

6.2 Reference point and budgets
-------------------------------

The port budgets of Section 4.1 count from the mean clock arrival at the
block's registers, which is the clock edge at the pin plus the mean
insertion delay of Section 5. Sign-off met them there in run 37. The
chip's tree must therefore reach the block's clock pins early by that
insertion delay, so that the block's registers and the chip's registers see
the same edge. A chip that balances its tree to the block's pins instead
clocks the block's registers late by the insertion delay, and the hold arcs
of the Liberty views ask the chip for that much more hold on every input.

The SDC of the views states the same budgets against the clock at the port,
because a hand-off SDC names no pin inside the block. Read alone, it
therefore places every budget one insertion delay earlier than sign-off did.

6.3 Comparison with flat timing
-------------------------------

``make check-handoff`` times the chip's view of the block from the Liberty
views and compares it with flat timing of the netlist and SPEF of the ECO
database. Its results of run 37 are listed below.

=======  =====================  ==============  ===============  ======
Corner   Worst difference (ps)  Ports           Tolerance (ps)   Result
=======  =====================  ==============  ===============  ======
slow     33.6                   output setup    50               pass
typ      21.7                   output setup    50               pass
fast     14.3                   output setup    50               pass
=======  =====================  ==============  ===============  ======

The difference is taken on each port's worst setup and hold slack in
``func`` mode, 117 inputs and 78 outputs, with clocks propagated on both
sides, on the ECO database of run 37 with its sign-off SPEF. The
tolerance covers two parts, measured on the ECO database of run 7 and not
again since: the flow's extraction against sign-off's on the same layout
and rules (up to 42.7 ps on one port, 5.6 ps on average) and the view's
table lookup against flat timing on the same SPEF (up to 22.4 ps, 8.6 ps
on average). It is 0.6 % of the core_clk period and equals the hold
uncertainty. The clock ports, ``scan_en``, ``scan_mode`` and the two reset
ports are not compared. The reset ports start a path exception that the
view does not carry, and the view reads up to 2.1 ns more slack than flat
timing there (9.589 against 7.522 ns at slow), so the chip must time the
resets from the SDC.

Run 37 also compared the views of ``btr_150``, ``btr_fe`` and ``btr_mo``
in the same way, and each passed, with largest differences of 48.4, 33.4 and
33.3 ps, all at the slow corner.

6.4 Reading the views at the chip
---------------------------------

The views give the figures above only when they are read as follows:

* Clocks are propagated at the chip. On the views of run 7, ideal clocks
  moved the view by about 1 ns (``chn_valid`` setup 5.19 against 6.18 ns
  at slow).
* The block's derates of 0.95 and 1.05 apply to the view's instance too.
  At 1.0 the outputs of run 7's views read up to 0.14 ns optimistic.
* The ``current_design btr`` line of the hand-off SDC is dropped when the
  SDC is read onto a wrapper.
* Each output has two clock-to-output arcs. The one with
  ``sdf_cond "1'b1"`` holds the early times for hold.
* The inputs need hold, against the clock at the pin, of up to 1.79 ns at
  slow, 1.11 ns at typical and 0.75 ns at fast (largest hold arc at the
  smallest slews, views of run 37).
* The ECO database has its own abstract, which differs from the frozen one
  in the antenna figures of its port pins.

The first two figures were not measured again on the views of run 37.

6.5 Shift-mode views
--------------------

The ``shift`` views model the block in scan shift. They are written from
the ECO database in the same way as the ``func`` views, from
``sdc/btr_shift.sdc`` without its driving cells. In that mode both clocks
run at 40 ns, and case analysis holds ``scan_en`` and ``scan_mode`` at 1, so
every scan flop takes its scan input and each reset port reaches the
registers of its domain past the synchronizer. The views of the two modes
are compared below.

==========================  ============================  ============================
Item                        ``func``                      ``shift``
==========================  ============================  ============================
File                        ``lib/btr_CORNER.lib``        ``lib/btr_shift_CORNER.lib``
Library                     ``btr_CORNER``                ``btr_shift_CORNER``
Cell and pins               ``btr``, 201 signal pins      the same
Clocks in the SDC           core_clk 8.70 ns, cfg_clk     both 40 ns
                            20 ns
``scan_en``, ``scan_mode``  0 by case analysis, no arcs   1 by case analysis, no arcs
``scan_in``, ``scan_out``   setup, hold and               the same arcs and figures
                            clock-to-output arcs
Reset ports                 setup arcs into the           setup arcs through the
                            synchronizers                 bypass into every register
Other ports                 arcs of Section 6.1           the same arcs and figures
==========================  ============================  ============================

A view holds no clock period, so the chip times shift at 40 ns from its own
constraints, with ``sdc/btr_shift.sdc`` as the reference. The figures in
which the modes differ are listed below from the views of the ECO database
of run 37.
The reset figures are the setup times of the release (the rising edge) at
the smallest slews.

===================================  ======  ========  =========
Figure (ns)                          Corner  ``func``  ``shift``
===================================  ======  ========  =========
``core_rst_n`` release to core_clk   slow    -0.926    2.398
``cfg_rst_n`` release to cfg_clk     slow    0.103     1.028
core_clk minimum period              slow    6.796     7.136
``core_rst_n`` release to core_clk   typ     -0.601    1.414
``cfg_rst_n`` release to cfg_clk     typ     0.045     0.604
core_clk minimum period              typ     4.281     4.620
``core_rst_n`` release to core_clk   fast    -0.413    0.871
``cfg_rst_n`` release to cfg_clk     fast    0.021     0.377
core_clk minimum period              fast    2.871     3.211
===================================  ======  ========  =========

The minimum period of core_clk is 0.34 ns longer in ``shift`` because that
mode's constraints take 0.6 ns of setup uncertainty on core_clk against
0.26 ns in ``func``. The bound of 8.70 ns from the reset ports is a path
exception, which the ``func`` views were found not to carry (Section 6.3),
so the chip must time the reset bypass against it from
``sdc/btr_shift.sdc``. The scan enable and the scan mode are held in both
modes, so neither view times their switching (Section 11).

7 Resets
========

Each clock domain has its own active-low reset, asynchronous at the pin. The
rules for the chip are listed below, from the specification (Section 8.2)
and the constraints.

============================  ===============================================
Rule                          Value
============================  ===============================================
Minimum low time              80 ns, four cfg_clk periods, with both clocks
                              running
Entry and exit in ``func``    two edges of the domain's clock after the pin
                              changes, through a two-flop synchronizer for
                              assertion and release
One domain alone              allowed at any time, with the outcome of the
                              specification (Section 8.2) and of Oujda-BTR
                              ports and registers (Section 3.2)
``chn_ready``                 low while the core is in reset, falls two
                              edges after ``core_rst_n`` falls and rises three
                              edges after it rises
Timing at the pin             bounded by 8.70 ns into the block, no budget and
                              no hold relation to either clock
In ``shift``                  ``scan_mode`` takes each reset straight from its
                              pin, which must be held high
SRAM contents                 kept through both resets
============================  ===============================================

In ``shift`` mode the bound of 8.70 ns applies from the reset pins to every
register's reset, and the ECO database of run 37 met it with +1.922 ns at
the slow corner, the smallest slack of that mode.

8 Scan
======

Nine chains are stitched in placement order, eight on core_clk and one on
cfg_clk. They are listed below with their lengths in the netlist of run 37.

=====  ========  ==============  ===============  ======
Chain  Clock     Input           Output           Flops
=====  ========  ==============  ===============  ======
0      core_clk  ``scan_in[0]``  ``scan_out[0]``  910
1      core_clk  ``scan_in[1]``  ``scan_out[1]``  910
2      core_clk  ``scan_in[2]``  ``scan_out[2]``  910
3      core_clk  ``scan_in[3]``  ``scan_out[3]``  911
4      core_clk  ``scan_in[4]``  ``scan_out[4]``  910
5      core_clk  ``scan_in[5]``  ``scan_out[5]``  910
6      core_clk  ``scan_in[6]``  ``scan_out[6]``  910
7      core_clk  ``scan_in[7]``  ``scan_out[7]``  911
8      cfg_clk   ``scan_in[8]``  ``scan_out[8]``  79
=====  ========  ==============  ===============  ======

The chains hold all 7,361 flops. The ECO added buffers and antenna diodes
and resized buffers, and took no flop, so the chain order is the frozen
database's. In ``btr_fe`` and ``btr_mo`` chain 6 holds 943 flops (Section
13.3). The project's scan shift
simulation of run 37 shifted 128 bits through each chain with no bit wrong
on the netlists of ``btr``, ``btr_eco``, ``btr_150``, ``btr_fe`` and
``btr_mo``, with chain 6 at 943 flops in the last two. The shift mode is set as listed below.

================  ================================================
Signal            Value in ``shift``
================  ================================================
``scan_mode``     1
``scan_en``       1
Clocks            both at 40 ns (25 MHz), one bit a rising edge of
                  the chain's clock
Resets            held high
Port budgets      16.0 ns, 40 % of the period, on every port
================  ================================================

In ``func`` mode ``scan_en`` and ``scan_mode`` are 0, and ``scan_out``
follows the last flop of each chain.

9 Power and IR drop
===================

The power of the ECO database is listed below from the sign-off of run 37.
The activity comes from the bench run ``workload`` in ``func`` mode at the
typical corner, with core_clk at 8.70 ns and cfg_clk at 20 ns.

==================================  ======================
Item                                Value
==================================  ======================
Total                               55.22 mW
Internal, switching, leakage        41.52, 13.69, 0.014 mW
Clock, sequential                   15.06, 30.20 mW
Combinational, SRAM                 7.53, 2.43 mW
Workload length, energy             325.13 us, 17,955 nJ
Mean supply current at 1.20 V       46.0 mA
==================================  ======================

The activity was simulated without cell delays, so glitch power is left out.
The static IR drop is listed below from the same run. The drop of the block
and the drop of the chip add, so the specification gives the block 3 % of
the supply on each rail, measured from its TopMetal1 pins, and leaves the
rest to the chip.

================================  ===========================  ===========================
Item                              VDD                          VSS
================================  ===========================  ===========================
Block share (specification)       3 %                          3 %
Static drop, run 37               0.052 % (0.625 mV)           0.063 % (0.758 mV)
Worst place (um)                  1,522.80, 401.19             513.65, 276.12
Supply pins held ideal            28 TopMetal1 straps          29 TopMetal1 straps
Chip share                        the chip's drop down to the  the chip's drop down to the
                                  block's TopMetal1 pins       block's TopMetal1 pins
================================  ===========================  ===========================

The block's figure holds every strap at the supply, so the chip's TopMetal2
grid must reach every strap. The chip's own budget, less the block's 3 %,
covers its grid down to those pins.

10 Kit-update ECO
=================

The ECO replaced every cell that the kit update bans and closed setup and
hold again on the frozen layout of run 37, with RC of 10 % more capacitance
on Metal2 to Metal5 (the specification, Section 11). The changes of run 37
are listed below, each instance once with every kind of change it had.

=================  ========================  ======================  =========
Change             Before                    After                   Instances
=================  ========================  ======================  =========
resized            ``sg13g2_buf_1``          ``sg13g2_buf_2``                9
resized            ``sg13g2_dlygate4sd1_1``  ``sg13g2_buf_2``               62
resized            ``sg13g2_dlygate4sd2_1``  ``sg13g2_buf_2``                2
added              hold buffer               ``sg13g2_buf_2``               94
added              antenna diode             ``sg13g2_antennanp``            2
moved                                                                        0
removed                                                                      0
total              of 54,183 instances                                     169
=================  ========================  ======================  =========

In all, 96 instances were added and 73 resized, and none was moved or
removed. The change list (``eco_changes.txt``) and the project's change check
give these counts. Sign-off's frozen check counts 94 cells added, the hold
buffers without the two antenna diodes, 73 resized and none moved or
removed, with 430 nets rerouted. Each instance counts once against the ECO budget
of 12 %, so the 169 changed instances are 0.31 % of the frozen ones. No banned cell is left.
Sign-off found no change to the ports, pins, pin order, outline or logic,
and the project's change check found the nine macros and the 203 pins
unmoved. The figures before and after the ECO are listed below, both from
sign-off.

==================================  ==================  ==================
Figure                              Frozen (run 37)     ECO (run 37)
==================================  ==================  ==================
Setup slack, ``func``, slow         +1.896 ns           +1.855 ns
Setup slack, ``shift``, slow        +2.073 ns           +1.922 ns
Hold slack, fast                    +0.057 ns           +0.091 ns
Wire capacitance, slow              524.8 pF            576.2 pF
core_clk insertion delay, slow      2.178 ns            2.223 ns
Cells placed                        54,174              54,270
Cell area                           958,101 um2         958,633 um2
Power, workload                     54.50 mW            55.22 mW
Static IR drop, VDD                 0.051 %             0.052 %
DRC markers, router violations      0, 0                0, 0
==================================  ==================  ==================

11 Speed grade btr_150
======================

11.1 Block
----------

``btr_150`` is the 150 MHz grade of the block, signed off as ``btr_150``
with core_clk at 6.666 ns. It is a drop-in for ``btr_eco``: the function,
ports, outline, keep-out, SRAM places, signal pins and supply pins are those
of release 1.0, so the chip's floorplan and its connection to the block do
not change. The chip picks one of the two databases. The grade is built on
the updated kit of Section 10 from synthesis on, so it holds no banned cell
and its views rest on extraction with 10 % more capacitance on Metal2 to
Metal5. The RTL is that of ``btr`` without change.

Sign-off's frozen check holds the grade's ports, pin shapes, pin order and
outline to release 1.0's layout, rebuilt by the same make, and the
project's footprint check also holds the keep-out, the SRAM places and the
TopMetal1 supply pins to the released abstract and outline (run 37).

11.2 Views
----------

The grade has the views of Section 2.1 but the change list, with Liberty
views of both modes at each corner, and they are built by the targets below.
The abstract and Liberty views are committed under ``views/btr_150/``.

==============================  ===========================================================
Target                          Result
==============================  ===========================================================
``make grade-final``            synthesis and layout to GDS in ``build/btr_150/``
``make signoff-150``            the grade's views, its sign-off, its own checks and
                                ``make grade-handoff``
``make grade-handoff``          every view of the grade in ``build/btr_150/handoff/``, with
                                sign-off's own extraction as the SPEF
``make grade-views``            the copies to be committed in ``views/btr_150/``
``make check-handoff-150``      the grade's views read as the chip reads them (Section 6.3)
==============================  ===========================================================

11.3 What differs for the chip
------------------------------

The figures in which the grade differs from ``btr_eco`` are listed below.
The clock figures of both come from the project's clock report on their
layouts of run 37 with the parasitics of their own sign-off, those of
``btr_eco`` being the report of Section 5. View figures are the largest
table values of the committed Liberty views of both databases of run 37,
and the power comes from the sign-off of run 37.

==========================================  ==================  ==================
Item                                        ``btr_eco``         ``btr_150``
==========================================  ==================  ==================
core_clk period in ``func``                 8.70 ns             6.666 ns
core_clk mean insertion delay, slow         2.25 ns             2.62 ns
core_clk mean insertion delay, fast         0.95 ns             1.11 ns
core_clk skew at the registers, slow        0.13 ns             0.18 ns
SRAM clock advance, slow                    1.21 to 1.30 ns     1.51 to 1.56 ns
SRAM clock advance, fast                    0.50 to 0.54 ns     0.62 to 0.66 ns
Input hold at ``chn_data``, fast (view)     1.10 ns             1.29 ns
Input hold at ``chn_data``, slow (view)     2.36 ns             2.71 ns
Clock to ``dmd_data``, slow (view)          4.77 ns             5.26 ns
Clock to ``dmd_data``, fast (view)          2.08 ns             2.26 ns
Start utilization (plan's definition)       51.94 %             52.58 %
Power on the workload                       55.2 mW             71.2 mW
==========================================  ==================  ==================

The port budgets of Section 6.2 keep their values in ns, so at the chip's
side the channelizer still has 3.5 ns, the sample count 4.3 ns and the
demodulators 3.9 ns, now out of a 6.666 ns period. The longer insertion
delay moves the views' hold and clock-to-output figures by 0.35 to 0.49 ns
at the slow corner and about 0.2 ns at the fast one, because they count from
the clock pin. The chip's clock tree must allow for that latency, as
Section 6.4 describes for the released block. The scan ports keep 40 % of
their clock's period.

The SRAMs see core_clk about 1.5 ns ahead of the registers at the slow
corner, against 1.2 ns in release 1.0. This is inside the block, and the
chip sees it only through the views.

In ``shift`` mode each reset port reaches every register of its domain
through a buffered tree within one core_clk period, 6.666 ns, so the chip
may drive ``core_rst_n`` and ``cfg_rst_n`` as for release 1.0.

11.4 Power
----------

The power of the grade is listed below from its sign-off in run 37, with
the activity of the bench run ``workload`` in ``func`` mode at the typical
corner, core_clk at 6.666 ns and cfg_clk at 20 ns. It rises with the clock
from the 55.22 mW of ``btr_eco``, since the workload does the same work in
less time.

==================================  ======================
Item                                Value
==================================  ======================
Total                               71.22 mW
Internal, switching, leakage        53.48, 17.73, 0.014 mW
Clock, sequential                   19.62, 38.33 mW
Combinational, SRAM                 10.23, 3.04 mW
Workload energy                     18,240 nJ
Static drop, VDD                    0.085 % (1.02 mV)
Static drop, VSS                    0.082 % (0.99 mV)
==================================  ======================

The drop stays far under the block's share of 3 % on each rail, with the
grid of release 1.0 unchanged.

12 Power derivative btr_lp
==========================

12.1 Block
----------

``btr_lp`` is the power derivative of ``btr_eco``, signed off as ``btr_lp``
with core_clk at 8.70 ns. Its ports behave exactly as ``btr_eco``'s in every
cycle, and its outline, keep-out, SRAM places, signal pins and TopMetal1
supply pins are those of release 1.0, so the chip changes nothing but its
power figure. The RTL is that of ``btr`` with the patches of ``eco/btr_lp``,
one a unit, which add clock gates. The derivative is built on the updated
kit of Section 10 from synthesis on, like ``btr_150``.

``scan_en`` must be held at 0 in functional operation, as for the released
levels. This matters more here, because ``scan_en`` is the test enable of
every clock gate. With ``scan_en`` at 1 outside shift, a register whose
hold multiplexer a gate replaced loads its input in every cycle, where
``btr_eco`` would hold it.

12.2 Views
----------

The derivative has the views of Section 11.2, built by the targets below.
The abstract and Liberty views are committed under ``views/btr_lp/``.

==============================  ===========================================================
Target                          Result
==============================  ===========================================================
``make lp-final``               patched RTL, synthesis and layout to GDS in
                                ``build/btr_lp/``
``make signoff-lp``             the views, sign-off, the own checks and ``make lp-handoff``
``make lp-handoff``             every view in ``build/btr_lp/handoff/``, with sign-off's
                                own extraction as the SPEF
``make lp-views``               the copies to be committed in ``views/btr_lp/``
``make check-handoff-lp``       the views read as the chip reads them (Section 6.3)
==============================  ===========================================================

12.3 Clock gating
-----------------

In the netlists of run 37 (``btr_eco``) and run 38 (``btr_lp``),
``btr_eco`` has 11 clock gates and ``btr_lp`` has 215, each an instance of ``btr_clock_gate`` (``sg13g2_slgcp_1``) with
``scan_en`` as its test enable, so every gate is open in ``shift`` and every
chain shifts as before. No gate sits on the SRAM clock branch. The gates by unit are listed
below.

=============  =====  ===========================================================
Unit           Gates  Registers behind the new gates
=============  =====  ===========================================================
``u_corr``     81     each lane behind a gate on its reference terms, each group
                      result and the readout
``u_ingest``   29     plan address and data, entry, count and window fields, read
                      tags, write buffer
``u_peak``     25     unit gate closed while the pipeline is empty, 15 register
                      groups, datapath stages on a change of their input
``u_resamp``   24     unit gate closed while the datapath is idle, coefficients,
                      taps, FIFO slots, job, products
``u_bufbank``  15     SRAM pin, capture and read-tracking registers of each buffer
``u_sched``    15     buffer information, queue, pass, burst and readout fields
``u_uw``       15     next and current word, SRAM address and data, fetch counter
``u_regs``     11     core-side table, threshold, staging and read registers
=============  =====  ===========================================================

The cfg_clk domain is left as released. The resampler's output register
keeps its hold multiplexer behind a wider gate, because its exact enable
would need ``dmd_ready`` in the same cycle.

12.4 What differs for the chip
------------------------------

The register tree of core_clk in ``btr_lp`` takes the released tree
options. The layout of run 37 drove each cluster of eight registers with
``sg13g2_buf_4`` leaves, which took about 11 % off the tree's estimated
power, but its skew at slow was 0.331 ns against ``btr_eco``'s 0.133 ns, and
the project's clock check failed on it. The released options bring the skew
to 0.203 ns at the flow's extraction of the delivered layout (commit
404b8f5), and ``btr_lp`` draws 38.49 mW on the workload in the sign-off of
run 38, against 37.75 mW for the layout of run 37.

The clock check of run 37 on its own layout with sign-off's parasitics
gave the figures below against ``btr_eco``'s clock report (Section 5). It
failed on the skew, on the mean SRAM advance and on three SRAM clock pins
1.037 to 1.041 ns ahead, under the window of 1.05 ns. The check of the
delivered layout with run 38's parasitics, against the same report of
``btr_eco``, passed with the figures of the last column, and so did the
check of run 39 in the flow.

==========================================  ==================  ==================  ==================
Item                                        ``btr_eco``         ``btr_lp``, run 37  ``btr_lp``, run 38
==========================================  ==================  ==================  ==================
core_clk mean insertion delay, slow         2.246 ns            2.150 ns            2.272 ns
core_clk mean insertion delay, fast         0.945 ns            0.916 ns            0.970 ns
core_clk skew at the registers, slow        0.133 ns            0.331 ns            0.203 ns
core_clk skew at the registers, fast        0.066 ns            0.119 ns            0.108 ns
Mean SRAM clock advance, slow               1.251 ns            1.071 ns            1.181 ns
Mean SRAM clock advance, fast               0.520 ns            0.454 ns            0.499 ns
==========================================  ==================  ==================  ==================

At the flow's extraction the delivered layout gives a mean insertion delay
0.030 ns above ``btr_eco``'s, a mean SRAM advance 0.074 ns short of it and
every SRAM clock pin inside its window. It holds 49,320 cells, 6,515 of them
decap cells, and closes setup with +1.580 ns and hold with +0.060 ns in the
flow. Its footprint (outline, keep-out, SRAM places, signal and supply
pins) is that of release 1.0, held by the ``frozen`` check of run 38's
sign-off. The static drop of run 38's ``ir`` check is 0.047 % (0.559 mV) on
VDD and 0.049 % (0.588 mV) on VSS, with ideal supplies at the TopMetal1
pins as for the other levels (Section 9). The decap cells change no figure
of the static drop, and no dynamic drop was analysed (Section 15). The
project's floorplan, footprint, banned-cell, scan, reset, hold-buffer,
path, equivalence and SRAM-enable checks passed in runs 38 and 39.

12.5 Power
----------

``btr_lp`` draws 38.49 mW in run 38's sign-off, against 55.22 mW for
``btr_eco`` in run 37. Both run the bench's ``workload`` in ``func`` at the
typical corner with core_clk at 8.70 ns. Of the 38.49 mW, the clock tree
takes 9.87 mW, sequential cells 18.79 mW, combinational cells 7.39 mW and
the SRAMs 2.43 mW. In the split by unit of run 39 (``make
power-report-lp``) the correlator takes 18.74 mW (48.7 %), the buffer bank
5.50 mW and the resampler 5.05 mW.

13 Functional ECO btr_fe
========================

13.1 Block
----------

``btr_fe`` is ``btr_eco`` with the register ``MISSES`` at 0x0E (interface
specification, Section 3.3), taken into ``btr_eco``'s routed database as an
ECO and signed off as ``btr_fe`` with ``btr_eco``'s limits. Every released
cell keeps its place, and the released clock tree, outline, keep-out, SRAM
places and pins stay as ``btr_eco`` built them. In run 37, 309 instances
were added and none removed, resized or moved, 0.57 % of ``btr_eco``'s
54,279 against the budget of 2 %. 609 spare cells in 29 clusters came with
the same ECO,
so that a later change can be made in metal only. The method and budget
are in the specification, Section 14.

13.2 Views
----------

The ECO database has the views of Section 2.1, written from the ECO
database by the targets below, and two lists of its own. The abstract,
the Liberty views of both modes and the change list are committed under
``views/btr_fe/``.

==============================  ===========================================================
Target                          Result
==============================  ===========================================================
``make fe-eco``                 patched RTL, its synthesis on the updated kit, the patch
                                and the ECO of ``btr_eco``'s database to GDS in
                                ``build/btr_fe/eco/``
``make signoff-fe``             the views, sign-off, the own checks, the lock-step check
                                and ``make fe-handoff``
``make fe-handoff``             every view in ``build/btr_fe/handoff/``, with sign-off's
                                own extraction as the SPEF
``make fe-views``               the copies to be committed in ``views/btr_fe/``
``make check-handoff-fe``       the views read as the chip reads them (Section 6.3)
==============================  ===========================================================

The two further files are listed below.

===================  ====================================================================
File                 Content
===================  ====================================================================
``fe_changes.txt``   every instance that the ECO changed against ``btr_eco``, once, with
                     its cell before and after and each kind of change it had
``fe_spares.txt``    every spare cell with its cell and place
===================  ====================================================================

``make check-handoff-fe`` read the views of run 37 against flat timing of
the ECO's netlist with sign-off's parasitics, and the largest difference
was 33.4 ps (slow corner, output setup), within the 50 ps of Section 6.3.

13.3 What the chip changes
--------------------------

The chip takes the new netlist, GDS, SPEF, abstract, timing views and scan
chain description. The abstract has the released pins and obstructions,
and differs from ``btr_eco``'s only in the antenna areas of the pins whose
nets were routed again. The scan chain description is traced from the
``btr_fe`` netlist. In run 37, chain 6 takes the 33 new flops after
``u_regs.thresh_carrier[1][3]`` and holds 943 flops, against 910 in
``btr_eco``, so its ``shift`` patterns grow by 33 bits. The other chains are unchanged.
The spare flops are in no chain.

13.4 What the chip keeps
------------------------

The clock figures below come from the project's clock check of run 37 on
the layout of ``btr_fe`` with its sign-off's parasitics, against
``btr_eco``'s layout with the parasitics of its own sign-off in the same
run. The check passed.

==========================================  ==================  ==================
Item                                        ``btr_eco``         ``btr_fe``
==========================================  ==================  ==================
Mean core_clk insertion delay, slow         2.246 ns            2.248 ns
Mean core_clk insertion delay, fast         0.945 ns            0.946 ns
core_clk skew at the registers, slow        0.133 ns            0.141 ns
Mean SRAM clock advance, slow               1.251 ns            1.253 ns
Mean SRAM clock advance, fast               0.520 ns            0.520 ns
==========================================  ==================  ==================

The new flops hang on five new leaf buffers of their own on the ungated
core_clk tree, so no released leaf gained a load. The worst port slack of
each interface is listed below, read in one timing session of each
netlist with the ``func`` constraints and sign-off's parasitics at slow.
These figures come from the databases of runs 25 (``btr_eco``) and 27
(``btr_fe``) and were not read again on the databases of run 37.

=============================  ============================  ============================
Ports                          ``btr_eco`` setup, hold (ns)  ``btr_fe`` setup, hold (ns)
=============================  ============================  ============================
``chn_*`` inputs               +3.778, +0.277                +3.777, +0.278
``chn_ready``                  +4.192, +0.560                +4.193, +0.559
``sfc_count``                  +2.948, +0.274                +2.947, +0.275
``dmd_ready``                  +1.403, +0.251                +1.357, +0.289
``dmd_*`` outputs              +3.749, +0.474                +3.715, +0.486
``reg_*`` inputs               +6.202, +0.393                +6.184, +0.392
``reg_*`` outputs              +7.323, +0.537                +7.316, +0.542
=============================  ============================  ============================

``dmd_ready`` now also feeds the miss event, which took 46 ps of its
setup slack in those runs. No port moved by more than that.

13.5 Sign-off figures
---------------------

Sign-off of run 37 gave ``btr_fe`` SIGNOFF PASS with 31 checks passed,
and the figures below against those of ``btr_eco`` in the same run.

==================================  ==================  ==================
Figure                              ``btr_eco``         ``btr_fe``
==================================  ==================  ==================
Setup slack, ``func``, slow         +1.855 ns           +1.568 ns
Setup slack, ``shift``, slow        +1.922 ns           +0.843 ns
Hold slack, fast                    +0.091 ns           +0.091 ns
Cells placed                        54,270              55,188
Cell area                           958,633 um2         971,753 um2
Power, workload                     55.22 mW            55.47 mW
Static IR drop, VDD                 0.052 %             0.053 %
DRC markers, router violations      0, 0                0, 0
==================================  ==================  ==================

The worst ``func`` setup path of ``btr_fe`` runs from
``u_regs.u_request_sync.q`` to the read data register
``u_regs.core_rdata[9]``, which now also takes the ``MISSES`` counts. It
closes with 1.568 ns to spare. The smallest slack of ``shift`` mode is the
reset bypass from ``core_rst_n`` to the reset of ``u_regs.misses[27]``,
+0.843 ns at slow against the bound of 8.70 ns (Section 7), where
``btr_eco``'s smallest is +1.922 ns. The cell count and area include the
609 spare cells. The project's own checks of run 37 on ``btr_fe`` (change
list, chains, scan shift, four-state reset, hold buffers, clocks, SRAM and
reset paths, footprint and banned cells) passed.

14 Metal-only ECO btr_mo
========================

14.1 Block
----------

``btr_mo`` is ``btr_fe`` with ``BURSTS`` counting detected bursts only and
the read-only register ``REV`` at 0x03 (interface specification, Section
3.3), made in metal only on ``btr_fe``'s routed database and signed off as
``btr_mo`` with ``btr_fe``'s limits. In run 37, seven of ``btr_fe``'s 464
spare logic cells take the change and 21 nets are changed. No cell is
added, removed, resized or moved, fill and decap included. The method is in the specification, Section 15.

14.2 Views
----------

The database has the views of Section 2.1, written from its final layout
by the targets below, and lists of its own. The abstract, the Liberty views
of both modes and the list of spares used and nets changed are committed
under ``views/btr_mo/``.

==============================  ===========================================================
Target                          Result
==============================  ===========================================================
``make mo-eco``                 patched RTL, its synthesis on the updated kit, the
                                mapping onto spare cells and the change of ``btr_fe``'s
                                database to GDS in ``build/btr_mo/eco/``
``make signoff-mo``             the views, sign-off, the own checks, the lock-step check
                                and ``make mo-handoff``
``make mo-handoff``             every view in ``build/btr_mo/handoff/``, with sign-off's
                                own extraction as the SPEF
``make mo-views``               the copies to be committed in ``views/btr_mo/``
``make check-handoff-mo``       the views read as the chip reads them (Section 6.3)
==============================  ===========================================================

The lists of the hand-off are given below.

======================  ==================================================================
File                    Content
======================  ==================================================================
``mo_changes.txt``      the spares used and the nets changed, in one file
``mo_spares_used.txt``  every spare used: cell, cluster, place, gate, and each pin with
                        the net it joins and that net's fanout before and after
``mo_spares_left.txt``  the free spares by cluster and cell
``mo_nets.txt``         every net changed and routed again, with the pins it gained and
                        lost
``mo_mask_layers.txt``  every GDS layer, with the layers whose shapes differ from
                        ``btr_fe``'s marked
``mo_paths.txt``        slack before and after at the change's endpoints, through each
                        spare and through each ``btr_fe`` net that a spare joined, at
                        the flow's extraction
======================  ==================================================================

14.3 Masks
----------

The layer comparison of run 37 of the GDS against ``btr_fe``'s finds the
shapes of nine of 35 layers changed: Metal1 to Metal5 and Via1 to Via4. Every layer below
Metal1 (Activ, GatPoly, Cont, the implants, NWell), the pins and texts, and
TopVia1 and TopMetal1 are the same shape for shape, so the chip reorders
only those nine masks. Sign-off's ``frozen`` check holds the base layers,
TopMetal1 and TopVia1 itself, and the list is the hand-off's record of it.

14.4 What the chip keeps
------------------------

The abstract equals ``btr_fe``'s outside its banner (``make
mo-abstract-compare``), so the chip's floorplan and pin plan stand. The
scan chains traced from the final netlist equal ``btr_fe``'s chain
description line for line (``make mo-chains``), so the chip's test patterns
stand. Both comparisons were made in run 37. ``make check-handoff-mo`` of
run 37 read the views against flat timing with sign-off's parasitics, and
the largest difference was 33.3 ps (slow corner, output setup), within the
50 ps of Section 6.3. The clock tree is untouched,
and the project's clock check of run 37 on each layout with the parasitics
of its own sign-off gives the figures below. It passed.

==========================================  ==================  ==================
Item                                        ``btr_fe``          ``btr_mo``
==========================================  ==================  ==================
Mean core_clk insertion delay, slow         2.248 ns            2.248 ns
Mean core_clk insertion delay, fast         0.946 ns            0.946 ns
core_clk skew at the registers, slow        0.141 ns            0.141 ns
Mean SRAM clock advance, slow               1.253 ns            1.253 ns
Mean SRAM clock advance, fast               0.520 ns            0.520 ns
==========================================  ==================  ==================

14.5 Timing through the change
------------------------------

The change of run 37 has two terms. The count enable of ``BURSTS``
(``u_regs.count_event``) is the resampler's burst event without its miss
event, on an inverter and a NOR2 spare of cluster 14 beside the resampler.
The read decode of ``REV`` joins ``hold_addr[0]`` (``net3989``),
``hold_addr[1]``, ``net6470`` and two nets of ``btr_fe``'s address decode
(``fe__003031_`` and ``fe__004303_``) on five spares of cluster 7. Its last
two gates, an A21OI and an inverter, take ``btr_fe``'s read data of bit 0
(``fe_join_net_1``) and drive the D input of ``u_regs.core_rdata[0]``.

The slacks of the flow's path report on the layouts of run 37 are listed
below, setup at slow and hold at fast, before and after the change.

=================================================  ==========  ==========
Path                                               Before      After
=================================================  ==========  ==========
Setup into ``u_regs.core_rdata[0]``, core_clk      +1.993 ns   +1.595 ns
Setup through a joined ``btr_fe`` net, lowest      +2.413 ns   +2.155 ns
Setup into a ``BURSTS`` count, lowest              +2.942 ns   +2.944 ns
Hold through a joined net, lowest                  +0.211 ns   +0.216 ns
Setup of the block in core_clk, lowest             +1.518 ns   +1.514 ns
=================================================  ==========  ==========

The read data of bit 0 loses 0.40 ns, from ``u_regs.u_request_sync.q``
through the two spares, and stays above the block's worst core_clk path,
which ends at ``u_regs.core_rdata[9]``. The lowest setup slack through a
joined net is that of ``net3989`` and ``net6470`` into
``u_regs.core_rdata[14]``. The lowest hold slack after the change is through
the burst event into ``u_resamp.tag_output[1]``.

14.6 Sign-off figures
---------------------

Sign-off of run 37 gave ``btr_mo`` SIGNOFF PASS with 31 checks passed, and
the figures below against those of ``btr_fe`` in the same run.

==================================  ==================  ==================
Figure                              ``btr_fe``          ``btr_mo``
==================================  ==================  ==================
Setup slack, ``func``, slow         +1.568 ns           +1.564 ns
Setup slack, ``shift``, slow        +0.843 ns           +0.845 ns
Hold slack, fast                    +0.091 ns           +0.091 ns
Cells placed                        55,188              55,188
Cell area                           971,753 um2         971,753 um2
Power, workload                     55.47 mW            55.43 mW
Static IR drop, VDD                 0.053 %             0.053 %
DRC markers, router violations      0, 0                0, 0
==================================  ==================  ==================

The worst ``func`` setup path is the one of ``btr_fe``, from
``u_regs.u_request_sync.q`` to ``u_regs.core_rdata[9]``. Sign-off's
``frozen`` check found no cell added, removed, resized or moved and no
change to the base layers, ports, pins, pin order, outline, clock tree,
TopMetal1 or TopVia1. It counts 24 nets rerouted, three more than the 21
nets of ``mo_nets.txt``. The project's own checks of run 37 on
``btr_mo`` (chains, scan shift, four-state reset, hold buffers, clocks,
SRAM and reset paths, mask layers, footprint, banned cells and the paths
through the change) passed.

15 Checks not run
=================

What no run checked, or checked only in part, is listed below.

====================================  ===========================================================
Item                                  Extent and reason
====================================  ===========================================================
SRAM internals                        black boxes for DRC and LVS in runs 37 and 38, checked at their
                                      edges only, because the layouts are the kit's
Density                               not checked by the DRC of runs 37 to 39, and the block holds
                                      no metal fill, so the chip's fill and density check must
                                      cover the block
Decoupling                            no level but ``btr_lp`` holds decap cells. Run 19 found the
                                      kit's decap cells clean of rule M1.b when the router places
                                      them as fill, so ``btr_lp`` holds them (Section 12.4). No
                                      dynamic drop was analysed
IR drop and electromigration          static drop only, with ideal supplies at the pins, and no
                                      electromigration check
Reset clear arcs                      left out of sign-off's timing. The project's path check
                                      times them into the SRAM pins with sign-off's parasitics,
                                      and its lowest slacks of run 37 are listed below this
                                      table. In run 38 the lowest of ``btr_lp`` were 3.057 ns
                                      (setup, slow) and 1.101 ns (hold, fast)
Scan enable and capture               ``scan_en`` and ``scan_mode`` are constant in both modes, so
                                      their switching between shift and capture is not timed
``shift`` crossings                   not searched by the crossing check, since the mode only
                                      shifts chains
Crossing data                         structure only in the crossing check, with the stability
                                      of the held data left to the bench
Equivalence                           with ``scan_en`` and ``scan_mode`` at 0 and the scan outputs
                                      left out. Against the RTL, 230 of 23,634 compare points of
                                      ``btr`` and ``btr_eco`` rest on 20,000 random cycles
                                      (run 37)
Glitch power                          left out, since the activity has no cell delays
Router's own rule check               skips some enclosure rules of the technology LEF. The kit's
                                      DRC deck ran its 862 rules on the layout
``shift`` timing views                not compared with flat timing, and they carry no bound
                                      on the reset ports (Section 6.5)
Keep-out after routing                the floorplan check covers the floorplan and placement
                                      stages. The hand-off checks of run 37 on ``btr_eco``,
                                      ``btr_150``, ``btr_fe`` and ``btr_mo`` find the
                                      162,697 um2 that the abstract leaves open empty in the GDS
Supply grid after the ECO             not compared by a run. Sign-off's frozen check covers
                                      ports, pins, pin order, outline and logic
Liberty against flat timing           ``func`` mode only, within 50 ps at every corner on
                                      ``btr_eco``, ``btr_150``, ``btr_fe`` and ``btr_mo`` of
                                      run 37 (Section 6.3). Reset and scan ports
                                      are not compared
``--release`` bars                    not run on the databases of runs 37 to 39, whose sign-off
                                      ran without them. The bars of earlier releases are listed in
                                      Oujda-BTR releases, Section 1. These bars run the kit's DRC
                                      deck without its extra rules
``btr_lp`` against ``btr_eco``        compared by the lock-step check with ``scan_en`` at 0 only.
                                      With ``scan_en`` at 1 outside shift the two differ
                                      (Section 12.1)
``btr_lp`` decap layout               the kit's DRC ran seven tables on decap layouts of ``btr``
                                      (run 19). Sign-off's DRC passed the delivered ``btr_lp`` in
                                      runs 38 and 39
====================================  ===========================================================

The lowest slacks of the reset clear arcs into the SRAM pins, from the
project's path check of run 37, are listed below.

============  ======================  =====================
Level         Setup, slow (ns)        Hold, fast (ns)
============  ======================  =====================
``btr``       +2.305                  +1.015
``btr_eco``   +2.175                  +1.039
``btr_150``   +0.390                  +1.372
``btr_fe``    +2.163                  +1.040
``btr_mo``    +2.165                  +1.040
============  ======================  =====================

Each setup figure ends at a write enable (``A_WEN``) and each hold figure
at a macro enable (``A_MEN``).
