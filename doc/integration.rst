.. ======================================================================
.. integration.rst : notes for integrating btr into the chip
.. ======================================================================

==============================
Oujda-BTR integration notes
==============================

1 Block
=======

``btr`` is one hard block with its own outline, pins and supply grid. It
takes the channelizer stream on its west edge and sends the demodulator
stream from its east edge below the north-east keep-out, which is left free
for the chip's process monitor. The register port and the scan ports are on
the south edge.

2 Hand-off views
================

``make handoff`` writes the views below into ``build/handoff/`` for the
frozen database, and ``make handoff-eco`` for the database after the kit
update. The ECO also lists the cells it changed.

==================  ============================================================
View                Content
==================  ============================================================
GDS                 merged layout with the kit's cells and SRAMs
LEF                 abstract: outline, pins, obstructions on Metal1 to Metal5,
                    supply pins on TopMetal1
Liberty             timing view for the slow, typical and fast corners, each
                    written with that corner alone loaded
Netlist             Verilog of the final layout, scan chains included
SPEF                parasitics for each corner (max RC at slow, min RC at fast)
SDC                 constraints of the modes ``func`` and ``shift``
Scan chains         chain order, one line per flop
==================  ============================================================

3 Supplies
==========

The block's supply pins are its vertical TopMetal1 straps, ``VDD`` and
``VSS``. The chip's grid on TopMetal2 connects to them where it crosses.
TopMetal2 is the chip's and the block uses none of it. The static IR drop
limit of 3 % is the block's share, measured from its TopMetal1 pins, and the
chip's drop down to those pins adds to it.

4 Clocks and resets
===================

``core_clk`` enters on the west edge and ``cfg_clk`` on the south edge. Each
drives a tree of its own inside the block. The insertion delay of each tree
at each corner is in the Liberty views. Each reset is asynchronous at the
pin and must be held low for at least 80 ns with both clocks running. A
reset of one domain alone is allowed at any time, and its outcome is given
in the interface description.

5 Timing at the boundary
========================

Port budgets are the external delays of the specification, counted from the
mean clock arrival at the block's registers, so the chip times the block's
ports against its own clock arrival at the pins plus the insertion delay of
the Liberty views. In ``shift`` mode every port has 40 % of the 40 ns
period.

6 Test
======

Nine scan chains are stitched: chains 0 to 7 on ``core_clk`` and chain 8 on
``cfg_clk``. In ``shift`` mode ``scan_mode`` and ``scan_en`` are 1 and both
clocks run at 40 ns. The chain order comes with the netlist.
