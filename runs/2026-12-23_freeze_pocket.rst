.. ======================================================================
.. 2026-12-23_freeze_pocket.rst : outline freeze and the SRAM pocket
.. ======================================================================

=================================================
Run 5: outline freeze and the coefficient pocket
=================================================

1 Cause
=======

The RTL was frozen after the peak-unit fix of commit 84eaf1f, and the
outline was frozen from its floorplan: die 2,166.72 x 1,455.30 um, 52.00 %
plan utilization. The first route on that outline stopped with one vertical
gcell over capacity (13 tracks on 12) at the south-west corner of the
coefficient SRAM. A layer adjustment of 0.15 on the vertical layers only
moved it 60 um west (23 on 22), with hardly any more resource, so the cause
was not the adjustment.

The placement picture showed the cause: the coefficient SRAM reaches 356 um
west of the keep-out, and the placer had put a cluster of peak and
resampler logic in the pocket between the macro, buffer 2 and the keep-out.
Its nets to the rest of those units wrapped round the macro's west end.

2 Fix
=====

The pocket is now a placement blockage, and the layer adjustment is back at
0.25 on every layer. Global route then had no overflow.

3 Figures
=========

The route stage before and after the blockage is listed below.

=========================  ==================  ==================
Figure                     Before              After
=========================  ==================  ==================
Global-route overflow      1 gcell (Metal2)    0
core_clk WNS, final        not reached         +1.580 ns
Hold, final (fast)         not reached         +0.050 ns
Router violations          not reached         0
Cells, cell area           not reached         54,158, 957,729 um2
=========================  ==================  ==================
