.. ======================================================================
.. 2026-12-24_grade_first_layout.rst : run 13, first layout of btr_150
.. ======================================================================

=================================================
Run 13: first layout of the 150 MHz grade
=================================================

1 Run
=====

Run 13 built the speed grade ``btr_150`` for the first time, from the frozen
RTL, on the updated kit, in the released outline with the signal pins of the
released abstract. Synthesis aimed at 5.0 ns on the updated kit's cell set,
scan flops and clock gates were in from the floorplan, and the SDC carried
6.666 ns, the 0.26 ns setup uncertainty and the 5 % derates from the first
stage. Each stage was judged before the next was started. The commands were
the grade's make targets at commit 090e015 (``make grade-final``), with
``FLOW_THREADS`` = 8.

Synthesis gave 46,954 cells (7,361 registers) and no banned cell. Its own
estimate missed the 5.0 ns target by 0.43 ns, which is expected at that aim.

2 Placement
===========

With ideal clocks the worst core_clk slack of each class of the plan was as
listed below (flow's estimate, slow corner, ``place_setup_endpoints.txt``).

=====================================  ==========  =========
Class                                  Slack (ns)  Endpoints
=====================================  ==========  =========
Ingest capture data (time plan read)   -0.96       32
Buffer read to capture register        -0.80       192
Coefficient read to resampler          -0.28       20
Ingest drop counter                    -0.14       1
Resampler FIFO count                   -0.07       1
Peak unit product                      -0.04       1
Lane accumulators                      -0.02       2
=====================================  ==========  =========

Every path that missed by more than 0.14 ns started at an SRAM clock pin,
which has no advance before the clock tree. The logic classes that the plan
projected at -0.23 to -0.50 ns missed by 0.02 to 0.14 ns, because synthesis
now aims at 5.0 ns and builds faster adders, and timing-driven placement
keeps the lanes short. No path was too deep for the RTL, so the grade keeps
the frozen RTL and no RTL patch was written.

The start utilization was 52.43 % by the plan's definition (894,993 um2 of
scan netlist cells and 636,656 um2 of macros over the core less the
keep-out), against the 52 % that set the outline.

3 Clock tree and the shift-mode reset
=====================================

The SRAM branch was advanced by 1.514 ns after eight buffers on the register
root (target 1.50 ns), and setup repair then left core_clk at +0.42 ns and
hold at +0.05 ns.

The reset ports in ``shift`` failed by far. The flow holds ``scan_mode`` at
0, so the bound was read in the clock-tree stage with ``scan_mode`` at 1:

::

   0.000    3.142 ^ input external delay
   0.000    3.142 ^ core_rst_n (in)
   ...                 (14 repair buffers, 2.50 ns)
   1.469    7.107 ^ _040265_/X (sg13g2_mux2_1)
   1.261    8.368 ^ reset_tree_core_2_0/X (sg13g2_buf_16)
   ...
  -2.946   slack (VIOLATED)

The first line shows why the bound is tight. The port delay counts from the
mean clock arrival at the registers, 3.1 ns in the flow's estimate, so the
pin has about 3.3 ns to reach every register's reset. Repair had laid a
chain of small buffers from the pin to the bypass multiplexer, which sat
far from it, and the multiplexer drove a deep tree of uneven depth.

The fix is ``flow/reset_tree.tcl``, sourced in the clock-tree stage of the
grade only. It removes repair's buffers from each bypass output and each
reset port, builds a balanced tree of clusters of eight by recursive
halving (``sg13g2_buf_8`` at the leaves, ``sg13g2_buf_16`` above), moves the
bypass and a root buffer to the centre of the top level, and reaches it from
a buffer at the pin over ``sg13g2_buf_16`` repeaters every 350 um. The tree
is kept from later repair by ``set_dont_touch``.

===========================  ==============  =============
Reset port, shift, slow      Repair buffers  Balanced tree
===========================  ==============  =============
core_rst_n (904 loads)       -3.361          +0.331
cfg_rst_n (34 loads)         +4.143          +5.548
===========================  ==============  =============

4 Route and extraction
======================

Global route left no overflow, detailed routing no violation and no antenna
violation. With the updated kit's rules at each corner the final figures
were as listed below.

==============================  ==========
Figure                          Final
==============================  ==========
core_clk setup, slow (ns)       +0.390
core_clk hold, fast (ns)        +0.030
SRAM clock advance, slow (ns)   1.551
Cells                           54,837
Cell area (um2)                 979,575
utilisation_pct                 52.56
==============================  ==========

The layout picture is ``btr_150_layout.png`` beside this record. Sign-off
of this layout is run 14.
