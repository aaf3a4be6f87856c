.. ======================================================================
.. 2026-12-24_grade_port_buffers.rst : run 15, btr_150 port buffers
.. ======================================================================

=================================================
Run 15: port buffers of btr_150 at their pins
=================================================

1 Failure
=========

The grade's hand-off views of run 14's layout failed their check,
``make check-handoff-150``, which times every port flat with sign-off's
parasitics and through the Liberty views, and allows 50 ps between them:

::

   FAIL  slow_1p08V_125C setup: chn_data[27] to register slack 4.296 ns flat, 4.226 ns in the view, -69.7 ps over 50 ps
   FAIL  slow_1p08V_125C hold: chn_data[27] to register slack -1.944 ns flat, -1.882 ns in the view, +62.0 ps over 50 ps
   FAIL  typ_1p20V_25C setup: chn_data[27] to register slack 3.794 ns flat, 3.741 ns in the view, -53.0 ps over 50 ps

The port ``chn_data[27]`` drove 0.303 pF, against 0.048 pF on its
neighbour, with a slew of 0.48 ns at the pin. Its buffer stood at
x = 1,515 um, next to its register, while the pin is on the west edge.
Timing-driven placement had put the port buffers where their loads were,
and had replaced some of them by buffers of its own. Eight ports of the
grade drove over 1.1 mm of wire. A view can only model such a port's wire
by its tables, which is where the 70 ps came from.

2 Fix
=====

In the grade's placement stage, every buffer on a port's net is moved to
its pin after timing-driven placement and marked ``dont_touch``, so that
repair leaves it there. The reset ports are left out, since the reset
tree puts its own buffer at their pins. The same commit renamed the
flow's level variable, because scan stitching used the name ``level`` for
its own loop and the first try of the fix never ran.

========================================  =============  =============
Figure                                    Run 14 layout  Run 15 layout
========================================  =============  =============
Longest port wire, signal port            1,527 um       620 um
                                          (chn_data)     (scan_mode)
Port buffers at their pins                0              195
Hand-off check, largest difference        69.7 ps        32.8 ps
Sign-off setup, slow                      +0.387 ns      +0.371 ns
Sign-off hold, fast                       +0.035 ns      +0.066 ns
Flow's final setup, slow                  +0.390 ns      +0.340 ns
Cell area (um2)                           979,575        982,641
========================================  =============  =============

``scan_mode`` feeds the two reset bypasses, which the reset tree moves to
the middle of their loads. It is held constant in both modes, and the
clock ports drive their trees' roots. The figures of run 15 come from
``signoff run signoff/btr_150.toml --only slack,electrical,clocks`` and
``make grade-handoff check-handoff-150`` on commit 838c228. A whole
sign-off of this layout is the release run.
