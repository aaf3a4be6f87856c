.. ======================================================================
.. 2026-12-23_capture_region.rst : SRAM read paths at placement
.. ======================================================================

=====================================
Runs 1 and 2: SRAM read capture paths
=====================================

1 Cause
=======

The first placement of the full RTL (45,071 cells from an early synthesis)
met core_clk at the slow corner with +0.630 ns, but the worst paths were the
buffer SRAM outputs into the bufbank capture registers. The placer had pulled
those registers 700 to 900 um towards the centre of the lane array, which
left about 0.16 pF of wire after a 6.4 ns access.

2 Fix
=====

The floorplan now puts the 32 capture registers of each buffer, and the
time plan's, in a region one halo deep in front of their macro's pins (eight
rows). The paths left the top of the list, and the worst path moved inside
the peak unit's divider.

3 Figures
=========

The figures before and after the regions are listed below.

=====================  ================  ===============
Figure                 Before            After
=====================  ================  ===============
core_clk WNS, place    +0.630 ns         +0.480 ns
worst path             SRAM to capture   peak divider
core_clk WNS, final    not run           +1.340 ns
hold, final (fast)     not run           +0.050 ns
router violations      not run           0
=====================  ================  ===============

The WNS at placement fell because the capture registers no longer sit where
the timing-driven placer wanted them, but those paths now have room and the
routed figure is +1.34 ns. The kit's DRC deck was run on the back-end layers
only (no front end, density or extra rules). It marked only
``metal1_pin_Offgrid``, 4,864 times, every marker inside an SRAM macro, whose
own GDS holds off-grid Metal1 pin shapes.
