.. ======================================================================
.. 2026-12-24_decap_drc.rst : decap cells against rule M1.b
.. ======================================================================

==================================
Decap cells and rule M1.b
==================================

1 Question
==========

The block holds no decap cells. ``flow/final.tcl`` fills with plain fill
only, and Section 12 (Checks not run) of the Oujda-BTR integration notes
gives the reason that the kit's decap cells break rule M1.b (Metal1 space
or notch of at least 0.18 um). No run had shown that. This run places
``sg13g2_decap_8`` and ``sg13g2_decap_4`` in copies of the routed database
of release 1.1 (commit 838c228) and runs the kit's KLayout DRC deck on
each layout and on the released GDS. It is run 19 of the runs table.

2 Layouts
=========

Every layout starts from the release's ``route.odb`` (or its DEF), keeps
its netlist and cell placement, and is merged to GDS by ``flow/gds.py``
through the ``gds`` target. ``scripts/decap_drc.tcl`` writes them, one
order a session, and ``scripts/decap.mk`` runs the whole set:

::

   make decap-drc DECAP_SOURCE=<release 1.1 build>/flow DECAP_DIR=<work folder>

The five layouts are listed below.

===============  ==============================================================
Layout           How the decap cells are placed
===============  ==============================================================
reference        none, the released GDS with plain fill
after_route      fill after detailed routing, as ``flow/final.tcl`` fills, with
                 the decap cells ahead of the plain fill in the list
blind_fill       the same fill list, placed by OpenROAD's own
                 ``filler_placement`` on the routed DEF
before_route     signal wiring of all 54,561 nets taken out, every gap filled
                 with the same list, then global and detailed routing again
inserted         signal wiring taken out, ``insert_decap`` with a target of
                 150 pF by the slow corner's static drop (0.048 pF for
                 decap_8, 0.024 pF for decap_4), routing again, then plain fill
===============  ==============================================================

The router left no violation in either new route (detailed routing took
14 to 18 s at 4 threads), global routing left no overflow, and
``check_antennas`` found no violation.

3 DRC
=====

The kit's ``run_drc.py`` ran in deep mode on the whole block with
``--mp=4 --density_thr=1`` and the tables ``metal1 via1 cont activ gatpoly
nwell psd`` (31 rules). These are the layers that a decap cell draws or
that a routed Via1 lands on. Each run took about 5 minutes. The
after_route layout and the released GDS were also run with every table
(590 rules, ``--disable_extra_rules --no_density``, about 25 minutes each).
``scripts/decap_drc.py`` counts the markers by rule, refuses a run in which
a table did not complete, and sorts each marker by what owns the Metal1
on its two edges: a decap cell, another cell, a routed wire (top cell) or
a routed via. It also counts routed Metal1 shapes (rails and grid vias
left out) that touch a decap cell's Metal1.

4 Results
=========

The marker counts of the five layouts are given in the following table.
No rule of the seven tables other than M1.a and M1.b had a marker in any
layout.

=============  ===============  ========  ========  ==================
Layout         Decap cells      M1.a      M1.b      Routed Metal1
               (decap_8, _4)                        on a decap cell
=============  ===============  ========  ========  ==================
reference      0                0         0         not applicable
after_route    1,571 and 6,150  0         0         0
blind_fill     2,644 and 9,620  5         1,861     7,340
before_route   2,644 and 9,621  0         0         0
inserted       2,854 and 542    0         0         0
=============  ===============  ========  ========  ==================

From ``markers.txt`` of blind_fill:

::

   rule                  markers
   M1.a                        5
   M1.b                     1861
   total                    1866

   M1.b by neighbour, 1861 markers
     decap - decap+via          1294
         (1796.355, 908.770) 0.005 um sg13g2_decap_8/sg13g2_decap_8+VIA_Via1_XY
         (2007.695, 961.892) 0.100 um sg13g2_decap_8/sg13g2_decap_8+VIA_Via1_XY
     decap - decap+wire          567
         (1083.037, 130.080) 0.040 um sg13g2_decap_4/sg13g2_decap_4+wire
         (1775.767, 939.745) 0.135 um sg13g2_decap_8/sg13g2_decap_8+wire

   decap cells                          12264
   routed Metal1 shapes on decap         7340

and the first M1.b item of its result database:

::

   <description>5.16. M1.b: Min. Metal1 space or notch: 0.18μm.</description>
   <value>edge-pair: (1082.845,130.08;1083.23,130.08)|(1083.405,130.12;1082.845,130.12)</value>

With every table, the deck marked only ``metal1_pin_Offgrid`` on
after_route and on the released GDS, 4,864 times each. Every one of these
markers lies inside an SRAM outline (1,280 reported in the SRAM cells,
3,584 in the top cell within their outlines), as in run 2
(``2026-12-23_capture_region.rst``).

5 Where the markers sit
=======================

Every M1.b marker of blind_fill lies inside one decap cell. A routed
Metal1 wire (567 markers) or a Via1 landing pad (1,294) overlaps the
cell's VDD or VSS Metal1 and stops 0.005 to 0.165 um short of the next
Metal1 finger of the same cell. The five M1.a markers are slivers of
0.11 um left between a Via1 pad and a decap finger. The overlap itself is
a short of a signal net to a supply, and only some of the 7,340 overlapping
shapes leave a notch that M1.b can see, so that layout would fail LVS as
well.

The router's filler placement, which ``flow/final.tcl`` calls, leaves a
decap cell out wherever its Metal1 would meet routed metal and puts plain
fill there. With the signal wiring taken out it placed 2,644 and 9,621
decap cells, as OpenROAD's did on the routed layout. With the wiring in
place it placed 1,571 and 6,150, and 4,543 ``sg13g2_fill_4`` took the
remaining sites.

6 Verdict
=========

The kit's decap cells break M1.b only where a fill step places them over
routed Metal1 without looking at it, as OpenROAD's ``filler_placement``
does after detailed routing: 1,861 M1.b markers and 7,340 shorts on this
block. Placed by the router's filler placement after routing, they are
clean (7,721 cells), and the whole deck marks nothing there that it does
not mark on the released layout. Placed before detailed routing, whether
in every gap or by ``insert_decap``, they are clean as well, and the
router routes around them without violations. The statement in
``flow/final.tcl`` and in Section 12 of the integration notes holds for a
fill step that ignores the routing, not for this flow.

The decap cells' leakage is small: 395.6 pW for decap_4 and 791.2 pW for
decap_8 in the typical Liberty, 3.7 uW for the after_route set.

7 Not checked
=============

* Only one layout of ``btr`` was used. The whole deck ran on after_route
  alone, the other decap layouts had the seven tables. Density, antennas,
  the extra rules and LVS were not run on any decap layout, so a short
  that leaves no notch is found only by the overlap count of
  ``scripts/decap_drc.py``, whose rails are the top cell's Metal1 shapes
  wider than 20 um.
* Timing, power and static drop of the rerouted layouts were not
  analysed, and the released layout was not changed.
* The capacitance values given to ``insert_decap`` are gate-oxide
  estimates from the cells' transistors, not characterized values.
