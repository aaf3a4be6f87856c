.. ======================================================================
.. 2026-12-23_route_adjustment.rst : overflow at the coefficient SRAM
.. ======================================================================

============================================
Run 3: global-route overflow and a port path
============================================

1 Findings
==========

The RTL of commit 5a8a5cf went through the whole flow. Two things showed.

* With a global-route layer adjustment of 0.30, one gcell at the north-west
  corner of the coefficient SRAM held 21 tracks on Metal2 against 20, and the
  router went on without stopping. With 0.25 the overflow was 0 (0.20 gave 1
  again, so the corner is marginal). The route stage now fails on any
  congestion report.
* The single failing endpoint before routing was ``chn_ready``, reached from
  ``scan_mode`` through the core reset bypass multiplexer, with 1.2 mm of
  wire from the south pin to the west pin. The path exists only in the
  flow's constraints, which left ``scan_mode`` free.

2 Figures
=========

The stage figures of the run are listed below.

==========  ============  ==========  =========================================
Stage       core_clk WNS  Hold        Note
==========  ============  ==========  =========================================
place       -0.560 ns     -0.150 ns   one endpoint, chn_ready; ideal clocks
cts         -0.610 ns     +0.050 ns   SRAM clock advance 1.136 ns
route       +0.180 ns     +0.040 ns   69 hold buffers, 0 router violations
final       +0.300 ns     +0.040 ns   advance 1.027 ns, nominal extraction
==========  ============  ==========  =========================================

3 Follow-up
===========

The advance fell by 0.1 ns from the tree to extraction, so the tree now aims
at 1.30 ns. Run 4 found the same ``chn_ready`` path in sign-off's shift mode,
where it is real, and it was mended in the RTL (record of run 4).
