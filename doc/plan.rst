.. ======================================================================
.. plan.rst : Oujda-BTR block specification
.. ======================================================================

==========================================
Oujda-BTR burst timing estimator
==========================================

1 Design
========

Oujda-BTR is the burst timing estimator of the gateway hub receiver. It sits
between the channelizer and the demodulators and serves up to four wideband
MF-TDMA carriers. For each burst window that the time plan announces, the
block captures the samples into one of six burst buffers, correlates them
against the burst's QPSK unique word over a range of lags, finds the
correlation peak, refines it to 1/64 sample and resamples the burst at symbol
spacing. The demodulators receive a burst descriptor followed by one
symbol-spaced sample per cycle.

The block is one flat level named ``btr`` on IHP SG13G2. The database after
the kit update of Section 11 is signed off as ``btr_eco``. The block is flat,
so no timing across a hierarchy of hardened levels exists and none is run.
The 150 MHz speed grade ``btr_150`` is the same design on the updated kit,
and Section 12 gives the figures in which it differs. The power derivative
``btr_lp`` is the block with clock gates added for power at 115 MHz, in the
same footprint (Section 13).

The main figures are listed below.

=====================================  ==========================================
Item                                   Value
=====================================  ==========================================
core_clk                               115 MHz (8.70 ns), the channelizer's clock
cfg_clk                                50 MHz (20 ns), asynchronous to core_clk
Scan shift                             25 MHz (40 ns) on both clock ports
Correlator lanes (``LANES``)           64; 48 to 96 in steps of 8 are supported
Burst rate, reference workload         384 cycles a burst, 299,500 bursts/s
Standard cells                         46,307 after synthesis (planned 31,000)
SRAM macros                            nine, 636,700 um2
Start utilization                      52 %
Static IR drop                         3 % of the supply on each rail
=====================================  ==========================================

2 Units
=======

Samples flow from west to east through the units below. Each unit is one
module, with sub-modules where the table names them.

================  ==============================  ===========================================  ========
Unit              Module                          Function                                     Cells
================  ==============================  ===========================================  ========
Ingest            ``btr_ingest``                  stream input, window tracking, buffer         2,200
                                                  allocation and writes, time plan SRAM
Burst buffers     ``btr_bufbank``                 six buffer SRAMs, capture registers, read       900
                                                  selects for correlator, energy, resampler
Scheduler         ``btr_sched``                   buffer states, queue, pass sequencing,        1,200
                                                  read addresses, lane and readout control
Correlator        ``btr_corr``,                   sample broadcast, lanes, shifted reference,  16,000
                  ``btr_corr_lane``               result readout
Unique words      ``btr_uw``                      unique-word SRAM and reference stream           300
Peak unit         ``btr_peak``                    magnitude, energy, threshold, peak search,    3,800
                                                  interpolation
Resampler         ``btr_resamp``                  coefficient SRAM, 8-tap polyphase filter,     5,300
                                                  output framing
Register port     ``btr_regs``                    cfg_clk port, crossing, registers, table      1,200
                                                  access
Wrappers          ``btr_sram_512x32``,            SRAMs, clock gates, synchronizers
                  ``btr_sram_256x16``,
                  ``btr_sram_64x64``,
                  ``btr_clock_gate``,
                  ``btr_sync``,
                  ``btr_reset_sync``
================  ==============================  ===========================================  ========

The planned counts add up to 31,000. The first synthesis of the full RTL
at 64 lanes gave 45,000 cells, and the RTL at freeze gives 46,307, listed by
unit below (synthesis at the slow corner, before scan, clock tree and
repair). The lane count stays at 64, because the reference workload reaches
384 cycles a burst only there, so the planned size is corrected to about
46,000 cells rather than cut. The sign-off ceiling of 62,000 cells, with
1.5 times that allowed after synthesis, still holds.

========  =======  =======
Unit      Cells    Flops
========  =======  =======
ingest    2,733    686
bufbank   742      372
sched     2,425    532
corr      20,604   2,925
uw        1,339    350
peak      8,770    1,110
resamp    8,338    1,099
regs      1,343    283
others    13       4
total     46,307   7,361
========  =======  =======

The correlator is over its plan by about 4,600 cells, because each lane
carries the shifted reference and its flags as well as the two
accumulators. The peak unit is over by about 5,000, mostly in the exact
``T * 2W * E`` product and the two 17-bit squares, and the resampler by
3,000 in its sixteen multipliers.

3 Data formats
==============

3.1 Channelizer beat
--------------------

A beat on the channelizer stream carries two consecutive complex samples of
one carrier at two samples per symbol, so one beat spans one symbol. The beat
fields are listed below. Sample values are two's complement.

===============  ==========================================================
Field            Meaning
===============  ==========================================================
chn_data[31:24]  I of the first sample (even sample index)
chn_data[23:16]  Q of the first sample
chn_data[15:8]   I of the second sample (odd sample index)
chn_data[7:0]    Q of the second sample
chn_tag[5:4]     carrier, 0 to 3
chn_tag[3:0]     superframe tag, copied into the burst descriptor
chn_sob          first beat of a superframe on this carrier
chn_eob          last beat of a superframe on this carrier
sfc_count[23:0]  superframe sample count of the beat's first sample
===============  ==========================================================

3.2 Time plan
-------------

The time plan SRAM holds 64 entries for each carrier, two words an entry.
Word ``w`` of entry ``e`` of carrier ``c`` is at address
``128 c + 2 e + w``. The entry fields are listed below.

=========  ===========  ========================================================
Word       Bits         Field
=========  ===========  ========================================================
0          [23:0]       ``START``: sample count at which the window opens
0          [31:24]      ``LAGS``: lag count N minus 1 (N = 1 to 256)
1          [8:0]        ``LEN``: window length in words minus 1 (1 to 512 words)
1          [17:9]       ``BLEN``: burst length L in symbols minus 1 (1 to 512)
1          [22:18]      ``UWSEL``: unique word, 0 to 31
1          [28:23]      ``UWLEN``: unique-word length W in symbols minus 1 (1 to 64)
1          [30:29]      reserved, written as 0
1          [31]         ``VALID``: 0 ends the carrier's list for this superframe
=========  ===========  ========================================================

A window is usable when the time plan keeps the rules below. The block does
not check them, and the outputs of a window that breaks one are undefined.

* The window holds every sample that correlation and resampling read:
  ``2 (LEN + 1) >= 16 + N + 2 max(W, L)``.
* Entries of one carrier are in ascending ``START`` order. ``START`` is at
  least 32 more than the ``sfc_count`` after the previous window's last sample
  (the ``sfc_count`` of its opening beat plus ``2 (LEN + 1)``), and at least
  32 more than the ``sfc_count`` of the carrier's ``chn_sob`` beat.

3.3 Unique word
---------------

A unique word has up to 64 QPSK symbols of 2 bits, 128 bits in all, stored
in eight words of the 256x16 SRAM. Symbol ``j`` of word ``u`` lies at address
``8 u + floor(j / 8)``, bits ``[2 (j mod 8) + 1 : 2 (j mod 8)]``. Bit 1 of
a symbol gives the sign of I and bit 0 the sign of Q, with 0 for +1 and 1 for
-1. Symbol ``j`` is the reference for samples ``2 j`` and ``2 j + 1`` of the
reference stream, so the reference ``r[t]`` for ``t = 0 .. 2W - 1`` is the
value of symbol ``floor(t / 2)``.

3.4 Coefficients
----------------

The coefficient SRAM holds 64 phases of 8 taps. Word ``p`` holds phase
``p``, with tap ``i`` (two's complement, 8 bits) in bits ``[8 i + 7 : 8 i]``.
Tap 0 multiplies the earliest sample. The coefficients are loaded through the
register port and the block gives them no meaning of its own.

3.5 Demodulator stream
----------------------

Each burst leaves as a descriptor beat followed by ``L`` sample beats, or by
none when no lag was detected. ``dmd_sob`` marks the descriptor and
``dmd_eob`` the last beat of the burst. The descriptor fields are listed
below.

==============  ==============================================================
Bits            Field
==============  ==============================================================
[31:30]         carrier
[29:24]         time plan entry index ``e``
[23:20]         superframe tag of the window's first beat
[19]            detected
[18:14]         ``UWSEL``
[13:0]          epoch in 1/64 sample from the lag origin (0 when not detected)
==============  ==============================================================

A sample beat carries I in ``dmd_data[27:16]`` and Q in ``dmd_data[11:0]``,
each a 12-bit two's complement value sign-extended to 16 bits.

4 Function
==========

4.1 Windows and ingest
----------------------

Ingest accepts one beat a cycle and keeps ``chn_ready`` high except while
the core is in reset. One window tracker for each carrier walks the carrier's
time plan entries in order. While ``CTRL.ENABLE`` is 0 every tracker is idle
and beats are discarded. Setting ``ENABLE`` leaves every tracker waiting for
its carrier's next ``chn_sob``.

* A beat of carrier ``c`` with ``chn_sob`` set restarts the tracker at entry 0.
  The beat itself is not captured.
* The tracker fetches the entry's two words. An entry with ``VALID`` = 0 stops
  the tracker until the next ``chn_sob``, and so does entry 63 once it is done.
* The window opens on the first beat of carrier ``c`` whose ``sfc_count`` is
  at least ``START`` (unsigned compare). The lowest-numbered free buffer is
  allocated, and the beat is written at word 0. Each later beat of the carrier
  is written at the next word.
* After ``LEN + 1`` words the window is complete. Its buffer joins the
  correlation queue with the entry's fields, the carrier, the entry index and
  the superframe tag of the first beat, and the tracker moves to the next entry.
* A window that opens with no free buffer is dropped: ``DROPS`` counts it and
  the tracker moves to the next entry.
* A beat of carrier ``c`` with ``chn_eob`` set is processed as usual, and the
  tracker then waits for the next ``chn_sob``. A window that is still open
  after it is abandoned and counted in ``DROPS``, and a window that would open
  on the eob beat itself is dropped and counted. A ``chn_sob`` or a clear of
  ``CTRL.ENABLE`` during an open window abandons it the same way.
* A beat with both ``chn_sob`` and ``chn_eob`` set restarts the tracker and
  then stops it, so nothing of the carrier is captured until its next
  ``chn_sob``.

A buffer freed by an abandon, or by the last beat of its burst (Section 4.2),
takes a window that opens on the next beat of any carrier.

4.2 Scheduling
--------------

Complete windows wait in a first-in first-out queue of up to six buffers and
leave it in the order in which they completed. The correlator takes the head
of the queue when it is idle and fewer than two correlated bursts are waiting
for the resampler. A buffer is free again once the resampler has sent the last
beat of its burst.

A burst of ``N`` lags is correlated in ``P = ceil(N / LANES)`` passes of
``2W + LANES`` cycles each. Pass ``p`` streams the samples
``s = 4 + p LANES + t`` for ``t = 0 .. 2W + LANES - 1``, one a cycle, to
every lane. Passes of one burst, and the first pass of the next queued burst,
follow each other with no idle cycle. The first pass of a burst starts no
later than 16 cycles after its window completes when the correlator is idle.

4.3 Correlation and energy
--------------------------

Sample ``s`` of the window is word ``floor(s / 2)``, first half for even
``s``. For lag ``k`` (0 to N - 1) the correlation and the window energy are

.. code-block:: none

   C(k) = sum over t = 0 .. 2W-1 of  x[4 + k + t] * conj(r[t])
   E(k) = sum over t = 0 .. 2W-1 of  |x[4 + k + t]|^2

so ``Re C = sum (xI rI + xQ rQ)`` and ``Im C = sum (xQ rI - xI rQ)``, with
``rI, rQ`` of +1 or -1. Both parts of C fit 17 bits signed, E fits 23 bits
unsigned. Lag 0 lies four samples after the window start, so the resampler's
taps never reach before the window.

4.4 Detection and peak
----------------------

The magnitude ``M(k) = (Re C)^2 + (Im C)^2`` fits 32 bits unsigned. Lag ``k``
is detected when both hold:

.. code-block:: none

   128 * M(k)  >  T * 2W * E(k)        (strict)
   E(k)        >= EMIN

``T`` is the carrier's ``THRESH`` register, a normalized threshold in 1/256:
for a noise-free burst that matches its word, ``M / (2 * 2W * E) = 1``, and a
lag is detected when that ratio exceeds ``T / 256``. One ``T`` therefore serves
every word length.

The peak is the detected lag with the largest ``M``. On equal ``M`` the lower
lag wins. Its neighbours are ``ym = M(k-1)`` and ``yp = M(k+1)``, taken
whether or not they were detected, across pass boundaries too. With
``y0 = M(k)`` the fraction ``f`` in 1/64 sample is

* 0 when ``k = 0`` or ``k = N - 1``;
* otherwise +32 when ``yp > y0`` and ``yp >= ym``, and -32 when ``ym > y0``
  and ``ym > yp``;
* otherwise 0 when ``ym - 2 y0 + yp = 0``;
* otherwise ``-sign(ym - yp) * floor(32 |ym - yp| / |ym - 2 y0 + yp|)``.

The last case is the parabola through the three points, truncated towards
zero, and lies in -32 to +32. The epoch of the burst is

.. code-block:: none

   epoch = 64 k + f + 32

in 1/64 sample from the lag origin. The term 32 moves the estimate from the
start of the two-sample reference of symbol 0 to the symbol's centre, because
each reference symbol spans two samples. With no detected lag the burst is
sent as a descriptor with ``detected`` = 0 and epoch 0, and no samples.

4.5 Resampling
--------------

The resampler reads phase ``ph = epoch mod 64`` from the coefficient SRAM
once a burst. With ``n0 = 4 + floor(epoch / 64)``, output sample ``m``
(0 to L - 1) is

.. code-block:: none

   n      = n0 + 2m
   acc    = sum over i = 0 .. 7 of  c[ph][i] * x[n - 3 + i]        (I and Q apart)
   y      = (acc + 64) >>> 7                                         (floor)

``acc`` fits 19 bits and ``y`` fits 12 bits, so no saturation is needed.
``dmd_valid`` rises with the descriptor within 48 cycles after the last lag of
the burst has been correlated, or after the resampler has finished the burst
before (Section 6), whichever is later. The samples follow one a cycle while
``dmd_ready`` is high.

5 Pipeline and timing model
===========================

A buffered sample reaches every lane's accumulator at most four cycles after
its read is issued. Words are read on even cycles of a pass, and the stages
are listed below by clock edge after the read.

=====  ===========================================================  =====================
Edge   Stage                                                        Place
=====  ===========================================================  =====================
0      word read issued (address, MEN and REN sampled by the SRAM)  scheduler, bufbank
1      SRAM output captured                                         capture register
2      six-to-one select into the lane-group registers (first       bufbank select,
       sample) and into the odd-half register (second sample)       lane-group registers
3      first sample accumulated; second sample into the group       lane, lane group
       registers
4      second sample accumulated                                    lane
=====  ===========================================================  =====================

The energy of lag ``k`` is a running sum. The entering sample is the
broadcast one. The leaving sample, ``2W`` samples earlier, comes from a second
read of the same buffer on the odd cycles, through the same capture register.

Lane ``k`` of a pass holds its result from edge ``2W + k + 3`` after the
pass's first read until it restarts in the next pass. The results leave one a
cycle in lag order through a registered two-level select (group, then array)
into the peak unit. Every readout cycle is timed from the four-cycle figure,
so no lane has a handshake.

6 Burst rate
============

The correlator sets the rate. The reference workload (``W`` = 64, ``N`` =
128, ``L`` = 256, ``LANES`` = 64) takes ``2 x (128 + 64) = 384`` cycles a
burst, 299,500 bursts/s at 115 MHz. The resampler needs ``L + 16`` cycles for
a detected burst and 3 for an undetected one, which is 272 of the reference
workload's 384. Ingest needs one cycle a beat. The speed grade of Section 12
keeps the same cycle count at its own clock.

Six buffers cover four windows filling, one burst in correlation and one in
resampling, with no room for a queue. The rate therefore holds when window
ends on different carriers are at least 384 cycles apart, as a time plan with
slots staggered by a quarter slot gives. When window ends fall closer (slots
aligned across carriers), windows open with no free buffer and are dropped and
counted, up to three in four.

7 Memories
==========

All nine SRAMs are single-port IHP macros behind wrappers, which tie the BIST
port off and ``A_DLY`` high. They are listed below with their slow-corner
access time.

==================  ================================  ===============  =====  ========
Memory              Macro                             Size (um)        Count  Access
==================  ================================  ===============  =====  ========
Burst buffers       RM_IHPSG13_1P_512x32_c2_bm_bist   416.64 x 191.34  6      6.4 ns
Time plan           RM_IHPSG13_1P_512x32_c2_bm_bist   416.64 x 191.34  1      6.4 ns
Unique words        RM_IHPSG13_1P_256x16_c2_bm_bist   236.80 x 118.78  1      5.0 ns
Coefficients        RM_IHPSG13_1P_64x64_c2_bm_bist    784.48 x 64.36   1      5.2 ns
==================  ================================  ===============  =====  ========

A buffer is written only while it fills and read only after. The time plan,
unique-word and coefficient SRAMs are shared between the functional reader and
the register port, and the outcome of each collision is given in the interface
description. SRAM contents survive both resets.

The 6.4 ns access leaves about 1.3 ns of the period after uncertainty and
derates, so only the capture register follows an SRAM output. At the speed
grade's period it leaves nothing, and the grade's reads rest on the SRAM
clock advance (Section 12.4).

8 Clocks, resets and modes
==========================

8.1 Clocks
----------

``core_clk`` clocks every unit but the cfg side of the register port, which
runs on ``cfg_clk``. The clocks are asynchronous. Register requests cross
by a four-phase request/acknowledge handshake with a two-flop synchronizer in
each direction. Address, write data and read data are held stable in
registers while the request or acknowledge that qualifies them is high, and
those registers have no reset. ``cfg_clk`` may stop while no register access
is open, and the core runs on.

8.2 Resets
----------

Each clock has its own active-low reset, ``core_rst_n`` and ``cfg_rst_n``.
In functional mode each passes a two-flop reset synchronizer that
synchronizes both assertion and release, so the domain enters and leaves
reset two edges of its clock after the port changes. Asserting a reset
synchronously keeps registers that drive SRAM pins from changing inside the
SRAM's hold window, so a write in flight is never corrupted and the contents
survive. Each reset must be held for at least 80 ns (four cfg_clk periods)
with both clocks running, which lets the other side see the handshake return
to idle.

What each reset alone does is listed below.

=============  ================================================================
Reset          Effect
=============  ================================================================
core_rst_n     Clears the window trackers, buffer states, queue, correlator,
               peak unit, resampler and output stream, and the registers CTRL,
               THRESH, EMIN, DROPS and BURSTS. ``chn_ready`` and ``dmd_valid``
               are low. A register request that is pending waits and is
               executed after the reset, possibly a second time. TADDR,
               TSTAGE and the crossing's data registers keep their values.
cfg_rst_n      Clears the cfg side of the port. ``reg_ack`` is low and
               ``reg_req`` is ignored. The core side completes its half of the
               handshake on its own. Core state and registers are unchanged.
=============  ================================================================

An access caught by a core reset may execute twice, so no register has a side
effect on access and the table address registers keep their value through the
reset. A repeated access therefore reaches the same word with the same data.

8.3 Modes
---------

The block has the modes ``func`` and ``shift``. In ``func`` mode ``scan_en``
and ``scan_mode`` are 0. In ``shift`` mode both clock ports run at 40 ns,
``scan_mode`` is 1 and drives each domain's reset straight from its port,
bypassing the synchronizers, and ``scan_en`` is 1. At the speed grade's
period the reset ports' bound in ``shift`` needs the reset tree of
Section 12.6.

9 Scan and clock gating
=======================

Full scan uses mux-D flip-flops (``sg13g2_sdfrbp``), inserted after the
floorplan and stitched by placement into nine chains: eight on core_clk and
one on cfg_clk. No chain ends on the first stage of a synchronizer.

Clock gates are ``sg13g2_slgcp_1`` behind ``btr_clock_gate``, with the test
enable driven by ``scan_en``. There is one gate for each lane group, one for
the peak unit, one for the resampler and one for ingest.

10 Floorplan, power and clock
=============================

10.1 Outline
------------

The outline is a rectangle of about 1.5:1, set at RTL freeze from the 52 %
start utilization. Utilization here is the standard-cell area of the scan
netlist plus the macro area, over the core area less the keep-out, and the
floorplan script computes it. The sign-off figure ``utilisation_pct`` counts
the keep-out as core and reads about 49 % for the same outline.

The plan estimated 630,000 um2 of cells, which gave a core of
``(630,000 + 636,700) / 0.52 / 0.95 = 2.56 mm2``, since the keep-out covers a
fifth of the width and a quarter of the height, 1/20 of the core.

The RTL was frozen at commit 84eaf1f. Its one change since, the ingest mend
of commit 278b08f (Section 4.1), keeps the outline and every pin place. The
frozen scan netlist holds 882,285 um2 of standard cells, each flop counted
at its scan twin's size, beside 636,656 um2 of SRAM, so the outline was set
as follows.

==============================  =====================================================
Item                            Value
==============================  =====================================================
Core less keep-out              (882,285 + 636,656) / 0.52 = 2,921,040 um2
Core                            2,921,040 / 0.95 = 3,074,780 um2
Core height                     sqrt(3,074,780 / 1.5) = 1,431.7 um, 379 rows: 1,432.62 um
Core width                      2,146.56 um (aspect 1.498)
Keep-out                        429.12 x 359.10 um at the north-east corner
Die                             2,166.72 x 1,455.30 um
Utilization at the floorplan    52.00 % (``utilisation_pct`` 49.4 %)
==============================  =====================================================

The outline, keep-out and SRAM places are kept in the flow's frozen
outline file, so every later run and the kit-update ECO use them. The
coefficient SRAM reaches 356 um west of the keep-out, and the pocket between
it, buffer 2 and the keep-out is blocked for placement, because logic
stranded there wrapped its nets round the macro's west end. The speed grade
keeps this outline with a netlist of its own (Section 12.7).

10.2 Macros and units
---------------------

The macros lie in two strips, so that no lane-array signal crosses a macro
(the SRAMs block Metal1 to Metal4).

===============================  =====================================  =====================
Place                            Macros, west to east                   Orientation
===============================  =====================================  =====================
North strip, west of keep-out    buffers 0, 1, 2                        R0, pins facing south
South strip                      time plan, buffer 3, (pin gap),        MX, pins facing north
                                 buffers 4, 5
West end of the lane array       unique words                           R0 or MX, pins facing
                                                                        the first lane group
East band, below the keep-out    coefficients                           R0, pins facing the
                                                                        resampler
===============================  =====================================  =====================

Ingest sits on the west between the strips, beside the channelizer pins and
above the time plan. The lane array fills the band between the strips in
groups of eight lanes along a serpentine, so the reference shift register runs
between neighbours. The peak unit lies east of the array, and the resampler
under the coefficient SRAM beside the demodulator pins. The register port sits
above the south gap.

10.3 Pins
---------

The channelizer stream, sample count, ``core_clk`` and ``core_rst_n`` are on
the west edge. The demodulator stream is on the east edge below the keep-out.
The register port, ``cfg_clk``, ``cfg_rst_n`` and the scan ports are on the
south edge, in the gap of the south strip.

Release 1.0 placed the pins by the first placement's order. Since the ingest
mend every level, ``btr`` included, takes each signal pin's shape and layer
from the released abstract in ``views/btr``, so the chip's pin places stay.

10.4 Power grid
---------------

The grid has Metal1 rails, horizontal Metal5 straps and vertical TopMetal1
straps, which are the block's supply pins. Metal5 straps cross every SRAM to
reach its Metal4 supply pins. No strap enters the keep-out, and TopMetal2 is
left to the chip. Signals use Metal1 to Metal5. The static IR drop limit of
3 % applies to this block alone; the chip's own drop down to the TopMetal1
pins is the integrator's share.

10.5 Clock tree
---------------

The ``core_clk`` root is on the west edge. The register tree has the clock
gates of Section 9, and no buffer drives more than eight loads. The nine SRAM
clock pins hang on an early branch, so the macros see the clock about 1.2 ns
before the registers at the slow corner. This covers the SRAMs' input hold of
0.85 to 1.08 ns, which would otherwise take a delay cell on each of 381
address and data pins, and adds to the read path's margin, which the
address and data paths pay for. ``cfg_clk`` enters from the south with a small
tree of its own. The speed grade advances the SRAM branch further, for its
read paths (Section 12.4).

11 Kit update
=============

The ECO starts from the signed-off frozen database. Its setup derives from the
installed kit a cell set without ``sg13g2_dlygate4sd1_1``,
``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd3_1``, ``sg13g2_mux4_1`` and
``sg13g2_buf_1``, and RC with 10 % more capacitance on Metal2 to Metal5, for
both the flow and sign-off extraction. It replaces every banned instance,
closes setup and hold again, keeps macros, pins and outline fixed, and changes
at most 12 % of the frozen instances. An instance added, removed, resized or
moved counts once, and fill, decap and tap cells count nowhere.

The frozen database is built with the kit as installed, so the ECO budget is
kept by design. Wide selects such as the lane readout are written as AND-OR
with one-hot selects, and the SRAM clock advance keeps delay cells off the
SRAM inputs. From the first synthesis on, the projected ECO size (4 changes
for each four-input multiplexer, 5 for each delay cell, 1 for each weakest
buffer) is reported and kept at or below 6 % of the instances. The speed
grade of Section 12 is built on the updated kit from synthesis on, so it
needs no ECO.

12 Speed grade btr_150
======================

``btr_150`` is a faster derivative of the released block for a hub whose
channelizer runs at 150 MHz. It replaces release 1.0 in the same chip, so its
function, ports, outline, keep-out, macro places and pin places are those of
release 1.0. The RTL is the frozen RTL (Section 10.1) without change. The
grade is built on the updated kit of Section 11 from synthesis on, so no
banned cell is ever used, and both the flow's wire values and sign-off's
extraction carry 10 % more capacitance on Metal2 to Metal5.

The main figures in which the grade differs from Section 1 are listed below.

=====================================  ==========================================
Item                                   Value
=====================================  ==========================================
core_clk                               150 MHz (6.666 ns), the channelizer's clock
Burst rate, reference workload         384 cycles a burst, 390,600 bursts/s
Standard cells                         46,954 after synthesis (run 13)
Start utilization                      52.43 % (run 13)
SRAM clock advance, slow corner        1.50 ns
=====================================  ==========================================

A core_clk period of 6.666 ns is 150.02 MHz. A period of 6.67 ns would be
149.93 MHz, 3.3 ps longer than the period at 150 MHz, so the limits and the
constraints carry 6.666 ns.

12.1 Limits
-----------

The sign-off configuration ``btr_150`` holds the limits below. A value
marked as released is that of ``btr``.

=====================================  ==============================================
Limit                                  Value
=====================================  ==============================================
core_clk in ``func``                   6.666 ns
Uncertainty                            0.26 ns for setup and 50 ps for hold, as
                                       released
Derates                                0.95 early and 1.05 late, as released
Corners                                slow, typical and fast, as released
cfg_clk in ``func``                    20 ns
Both clocks in ``shift``               40 ns
Port budgets in ``func``               3.5 ns (chn), 4.3 ns (sfc), 3.9 ns (dmd) and
                                       11 ns (reg), as released
Scan ports                             40 % of their clock's period
Crossings and asynchronous inputs      6.666 ns, one core_clk period, including the
                                       reset ports in ``shift``
Broadcast latency                      4 cycles
Burst rate                             384 cycles a burst
Static IR drop                         3 % on each rail
Hold buffers                           under 8 % of the cell area
Banned cells of Section 11             none, from synthesis on
Die area                               3,153,100 to 3,153,300 um2, as released
Footprint                              ports, pin shapes, pin order and outline of
                                       release 1.0
=====================================  ==============================================

The port budgets keep their released values, so the block keeps less of each
period (Section 12.5).

12.2 Build
----------

The grade has make targets of its own, which build into a folder of their own
and pass the level ``btr_150`` to every stage. The constraint files take the
core_clk period and the crossing bound from the level and share every other
value with the released levels. The settings are listed below by stage.

==================  ==============================================================
Stage               Setting
==================  ==============================================================
Kit                 cell set and extraction rules derived from the installed kit
                    at every call, as for the ECO
Synthesis           target period 5.0 ns on the updated kit's cell set, the same
                    fraction of the period as the frozen design's 6.5 ns for
                    8.70 ns, because synthesis's own timing leaves out the
                    adders' wires
Floorplan           released outline, keep-out and SRAM places from the frozen
                    outline file, every signal pin with the shape and layer that
                    the released abstract gives it, released supply grid
Placement           as released, then every port buffer moved to its pin and
                    kept from repair (run 15)
Clock tree          register trees as released, SRAM branch advanced by 1.50 ns
                    at the slow corner within 0.08 ns (released 1.22 ns)
Reset distribution  balanced tree from each reset port through its bypass
                    (Section 12.6), left as built by later repair
Repair and routing  hold margin 0.05 ns, the updated kit's wire values in every
                    stage
Sign-off            configuration ``btr_150``, extraction with the updated kit's
                    rules at each corner, ports, pin shapes, pin order and outline
                    held to release 1.0's layout rebuilt by the same make
Own checks          floorplan check at the grade's own start utilization
                    (Section 12.7), footprint check against release 1.0,
                    banned-cell check, growth by unit against the frozen netlist
==================  ==============================================================

12.3 Period budget
------------------

Every single-cycle core_clk path loses 2.034 ns, the difference between
8.70 ns and 6.666 ns. Uncertainty and derates stay as released, so a path of
the released layout keeps its delay and its slack falls by exactly that
amount. The budget of an SRAM read at the slow corner, before any clock
advance and without wire, is listed below from the Liberty figures of
Section 12.4.

==========================================================  ========  ========
Item (ns)                                                   8.70 ns   6.666 ns
==========================================================  ========  ========
Period less setup uncertainty                               8.440     6.406
A_CLK to A_DOUT of the 512x32 SRAM, derated (1.05 x 6.422)  6.743     6.743
Setup of the capture register (``sg13g2_sdfrbp_1``)         0.368     0.368
Left before clock advance and wire                          +1.329    -0.705
==========================================================  ========  ========

At 8.70 ns this is the margin of Section 7. At 6.666 ns every SRAM read
depends on the clock advance.

The classes nearest the period are projected from release 1.0's layout
(run 10) below, next to the results of the grade's first layout. The released
figures are the flow's final estimate at the slow corner. For the lane accumulators the path
report with sign-off parasitics (run 6) gave +1.53 ns against the flow's
+1.78 ns, and the worse figure is used. Placement in run 13 had ideal clocks,
so its SRAM reads carry no advance. The path report of run 14 used sign-off's
parasitics at the slow corner. An empty cell marks a class that the run did
not report on its own.

=====================================  ===========  ==========  ==========  ===========
Class, setup slack (ns)                Release 1.0  Projected   Placed,     Path report,
                                                    at 6.666    run 13      run 14
=====================================  ===========  ==========  ==========  ===========
Lane accumulators                      +1.53        -0.50       -0.02       +0.845
Resampler FIFO count                   +1.58        -0.45       -0.07       +0.525
Scan enable to clock gate              +1.58        +0.36       ..          ..
Peak magnitude (product)               +1.80        -0.23       -0.04       +1.065
Resampler read slot                    +1.81        -0.22       ..          +0.664
Ingest capture data (time plan read)   +1.96        -0.07       -0.96       +0.353
Buffer read to capture register        +2.12        +0.09       -0.80       +0.542
Coefficient read to resampler          ..           ..          -0.28       ..
Ingest drop counter                    ..           ..          -0.14       ..
=====================================  ===========  ==========  ==========  ===========

The scan-enable row counts the scan ports' input delay at 40 % of the new
period, 2.666 ns against the released 3.48 ns, which gives 0.81 ns back. At
the released input delay it would read -0.45 ns. The SRAM read rows leave out
the advance, which rises from 1.22 ns to 1.50 ns and gives them about 0.29 ns
more at the slow corner.

The projection rests on figures of the installed kit. The kit update cost
the ECO 0.07 ns in ``func`` and 0.21 ns in ``shift`` (runs 6 and 7), so a
projected margin under 0.1 ns is not counted as closed. With synthesis at
5.0 ns and timing-driven placement, every logic class came within 0.14 ns
of closure before repair (run 13). No path was too deep for the RTL, so the
grade keeps the frozen RTL.

12.4 SRAM clock advance
-----------------------

The nine SRAM clock pins hang on a branch of their own, as in Section 10.5.
At 8.70 ns the SRAMs' input hold set the least advance. At 6.666 ns the read
path sets it. The window is derived here for the 512x32 macro, which has the
longest access of Section 7.

The Liberty figures used are listed below. They are read at a clock slew of
0.05 ns (sign-off's worst clock slew was 49.7 ps in run 14), a data slew of
0.1 ns and a load of 10 fF, and each is the worse of rise and fall. The fast
SRAM view is the kit's -55 C one, as in sign-off.

====================================================  ===============  ===============
Figure (ns)                                           Slow             Fast
====================================================  ===============  ===============
A_CLK to A_DOUT, longest                              6.422            2.359
A_CLK to A_DOUT, shortest                             6.307            2.323
A_ADDR setup and hold                                 -0.547, 0.799    -0.139, 0.296
A_DIN setup and hold                                  -0.673, 0.838    -0.160, 0.285
A_MEN setup and hold                                  0.492, 0.330     0.247, 0.134
A_WEN setup and hold                                  0.487, 0.330     0.244, 0.131
A_REN setup and hold                                  0.167, 0.365     0.124, 0.143
``sg13g2_sdfrbp_1`` CLK to Q, longest and shortest    0.349, 0.321     0.155, 0.144
``sg13g2_sdfrbp_1`` D setup and hold                  0.368, -0.236    0.147, -0.101
====================================================  ===============  ===============

The advance ``A`` is the mean register arrival ``L`` less the SRAM clock
arrival. ``L`` is 2.611 ns at slow and 1.111 ns at fast (run 14). The SRAM
branch leaves the tree at the port, so the two branches share no clock path
and the derates act on both latencies, which costs ``0.10 L`` between them. With
``T`` = 6.666 ns, the uncertainties ``us`` = 0.26 ns and ``uh`` = 0.05 ns,
and no wire, the four checks bound the advance as follows.

.. code-block:: none

   read setup    A >= tacc,max - (T - us - tsu,flop - 0.10 L) / 1.05
   input setup   A <= (T - us - tsu,SRAM - 1.05 tcq,max - 0.10 L) / 0.95
   input hold    A >= (th,SRAM + uh - 0.95 tcq,min + 0.10 L) / 1.05
   read hold     A <= tacc,min - (0.10 L + th,flop + uh) / 0.95

The bounds are listed below. The advance at the fast corner is smaller than at
the slow corner by the ratio of the register arrivals, 1.111 / 2.611 = 0.426,
because the branch and the register tree are built of the same buffers. The
released branch showed about the same ratio (0.50 ns against 1.20 ns, Oujda-BTR
integration notes, Section 5). The last column gives each fast bound as an
advance at the slow corner.

============================  =====  =========  =========  =============
Check                         Bound  Slow (ns)  Fast (ns)  Fast, as slow
                                                           advance (ns)
============================  =====  =========  =========  =============
Read setup                    least  0.92       none       none
Input setup (A_MEN)           most   5.56       6.20       14.6
Input hold (A_DIN, A_ADDR)    least  0.80       0.31       0.72
Read hold                     most   6.23       2.26       5.31
============================  =====  =========  =========  =============

By the Liberty figures the window at the slow corner is 0.92 ns to 5.56 ns,
with the read path at its lower end and the SRAMs' input setup at its upper
end. Hold needs less than the read path at both corners. At 8.70 ns the same
figures leave the read path without a lower bound (-1.06 ns with the released
arrival of 2.111 ns), which is why hold set the released window.

The layout narrows the window. Wire and the capture register's load cost the
read path about 0.3 ns at the slow corner (+0.353 ns in run 14 against
+0.66 ns from the Liberty figures at run 13's routed advance of 1.551 ns),
which moves the lower end to about 1.2 ns. The routed advance has also read
about 0.1 ns below the clock tree's figure (run 3). The branch therefore aims at 1.50 ns within 0.08 ns. At run 13's
advance, run 14 found SRAM input setup +1.631 ns at the slow corner, which
places the upper end of the layout's window at about 3.3 ns, and input hold
+0.868 ns at the slow corner and +0.339 ns at the fast corner. The two
window figures of the layout are estimates, because they combine sign-off
slack with the flow's advance.

12.5 Port and scan budgets
--------------------------

The budgets count from the mean clock arrival at the block's registers, as for
the released levels (Oujda-BTR integration notes, Section 6.2). What the
block keeps of each period, before the setup uncertainty of its clock, is
listed below.

========================  ========  ========  ============  =============
Ports                     Clock     External  Block keeps,  Block keeps,
                                    (ns)      grade (ns)    released (ns)
========================  ========  ========  ============  =============
``chn_*`` in and out      core_clk  3.5       3.166         5.200
``sfc_count``             core_clk  4.3       2.366         4.400
``dmd_*`` in and out      core_clk  3.9       2.766         4.800
``reg_*`` in and out      cfg_clk   11.0      9.000         9.000
Scan ports on core_clk    core_clk  2.666     4.000         5.220
Scan ports on cfg_clk     cfg_clk   8.000     12.000        12.000
Every port in ``shift``   both      16.000    24.000        24.000
========================  ========  ========  ============  =============

The scan ports keep 40 % of the period, so their external share falls with
the period, which keeps the scan-enable to clock-gate path closed
(Section 12.3).

12.6 Shift-mode reset
---------------------

In ``shift`` mode ``scan_mode`` drives each domain's reset from its port
through the bypass multiplexer of the reset synchronizer (Section 8.3). The
bound of one core_clk period applies from the reset pin to every register's
reset. The port's input delay counts from the mean clock arrival at the
registers, and the bound ignores the capture clock's latency. The path from
the pin therefore has the period less that arrival and the flop's recovery,
which is about 0.25 ns for ``sg13g2_sdfrbp_1`` at the slow corner. The budget
is listed below at the slow corner.

=====================================  ============  ============  ============
Item (ns)                              8.70 ns,      6.666 ns,     6.666 ns,
                                       run 7         flow, run 13  run 14
=====================================  ============  ============  ============
Bound                                  8.700         6.666         6.666
Mean core_clk arrival at registers     2.159         about 3.1     2.611
Recovery                               about 0.25    about 0.25    about 0.25
Left from the pin to every reset       about 6.3     about 3.3     about 3.8
Slack, ``core_rst_n``                  +0.160        +0.33         +1.261
=====================================  ============  ============  ============

The released distribution misses this budget by far. Repair lays a chain of
small buffers from the pin to the bypass, and the multiplexer drives a deep
tree of uneven depth. In run 13 it read -3.36 ns by the flow's estimate, with
2.5 ns in the buffers before the bypass and 1.5 ns in the multiplexer.

The grade therefore builds each reset distribution in the clock-tree stage,
after the clock trees and before repair. Repair's buffers are removed from
each reset port and each bypass output. The reset pins are grouped in
clusters of eight by recursive halving along the wider side, with one buffer
at each cluster's centre, ``sg13g2_buf_8`` at the leaves and
``sg13g2_buf_16`` above. The bypass multiplexer and a ``sg13g2_buf_16`` root
buffer are placed at the centre of the top level. A ``sg13g2_buf_8`` at the
reset pin also feeds the synchronizer and reaches the bypass over
``sg13g2_buf_16`` repeaters every 350 um along the line from the pin. Later
repair leaves the tree as built.

The trees are listed below from run 13.

==============  =====  ==============  ====================
Reset port      Loads  Slack, repair   Slack, balanced tree
                       buffers (ns)    (ns)
==============  =====  ==============  ====================
``core_rst_n``  904    -3.36           +0.33
``cfg_rst_n``   34     +4.14           +5.55
==============  =====  ==============  ====================

12.7 Start utilization
----------------------

The grade keeps the released outline, so its core less the keep-out is the
2,921,040 um2 of Section 10.1, and the outline is the grade's area target.
The start utilization by the definition of Section 10.1 is listed below.

================================  ===============  ===============  ===========
Netlist                           Standard cells   With macros      Start
                                  (um2)            (um2)            utilization
================================  ===============  ===============  ===========
Frozen scan netlist               882,285          1,518,941        52.00 %
``btr_150`` scan netlist, run 13  894,993          1,531,649        52.43 %
Frozen plus 5 %                   926,399          1,563,055        53.5 %
================================  ===============  ===============  ===========

A growth of 5 % would fall outside the band of 0.5 point that the released
floorplan check keeps around 52 %. The floorplan check therefore holds the
grade to its own figure, 52.43 % within 0.5 point at the floorplan, and
reports the growth by unit against the frozen netlist. The growth of the
synthesized netlist of run 13 is listed below, in cell area with the macros.

=========  =======  =============  ============  =======
Unit       Cells    Frozen cells   Growth (um2)  Growth
=========  =======  =============  ============  =======
ingest     2,701    2,733          -466          -0.4 %
bufbank    742      742            -4            0.0 %
sched      2,444    2,425          +116          +0.3 %
corr       20,743   20,604         +5,801        +1.8 %
uw         1,500    1,339          +2,072        +3.9 %
peak       9,130    8,770          +3,287        +2.6 %
resamp     8,350    8,338          +1,632        +1.0 %
regs       1,331    1,343          -88           -0.4 %
others     13       13             +16           +6.3 %
total      46,954   46,307         +12,367       +0.9 %
=========  =======  =============  ============  =======

After routing the flow read 979,575 um2 of cells and a ``utilisation_pct``
of 52.56 % (run 13).

12.8 Results
------------

Run 13 built the grade's first layout, and run 14 signed it off, first the
timing checks alone and then every check. Every check passed but the two
that wait on committed views and recorded figures. Their results are listed
below. Run 15 then held the port buffers at their pins, because the views
of run 14's layout missed flat timing at one port by 69.7 ps, and the
release 1.1 runs sign off that layout (runs 16 and 17).

=================================  ====================  ========================================  ======
Target                             Limit                 Result                                    Run
=================================  ====================  ========================================  ======
Sign-off slack items               pass                  39 of 39 passed                           14
core_clk setup, ``func``, slow     slack >= 0            +0.387 ns, time plan read into the        14
                                                         ingest capture data
Setup, ``shift``, slow             slack >= 0            +1.261 ns, ``core_rst_n`` to a lane       14
                                                         register's reset
Hold, fast                         slack >= 0            +0.035 ns, ``scan_in[4]`` input           14
core_clk latency, skew, port skew  none                  2.611 ns, 0.181 ns, 0.097 ns at slow      14
Routed, flow's estimate            none                  setup +0.39 ns at slow, hold +0.03 ns     13
                                                         at fast
Cells after synthesis              ceiling 93,000        46,954, no banned cell                    13
Cells placed after routing         none                  54,837                                    13
Start utilization                  52.43 % within 0.5    52.43 %                                   13
                                   point
SRAM clock advance, slow           1.50 ns within 0.08   1.535 ns (clock tree), 1.551 ns           13
                                   ns                    (routed)
Remaining checks                   Section 12.1          not yet recorded: die area, burst         15, 16
                                                         rate, broadcast latency, IR drop, hold
                                                         buffers, banned cells of the layout,
                                                         DRC, LVS, footprint, power, hand-off
                                                         views, release checks
=================================  ====================  ========================================  ======

13 Power derivative btr_lp
==========================

``btr_lp`` is ``btr_eco`` with less power for the same chip. Its ports
behave exactly as ``btr_eco``'s in every cycle, its footprint is release
1.0's, and its mean core_clk insertion delay and SRAM clock advance are
``btr_eco``'s, so the chip changes nothing but its power figure. The RTL is
the frozen RTL with one patch a unit in ``eco/btr_lp``, applied by make to
a copy. The derivative is built on the updated kit of Section 11 from
synthesis on, as ``btr_150`` is.

13.1 Limits
-----------

The sign-off configuration ``btr_lp`` holds the limits of ``btr_eco`` and
one goal more.

=====================================  ==============================================
Limit                                  Value
=====================================  ==============================================
core_clk in ``func``                   8.70 ns, as released
cfg_clk and ``shift`` clocks           20 ns, 40 ns, as released
Port budgets, scan ports, crossings    as ``btr_eco``
Static IR drop                         3 % on each rail
Top routing layer                      Metal5
Burst rate                             384 cycles a burst
Die area and footprint                 release 1.0's
Power on the workload                  at most 46.0 mW, 15.6 % under ``btr_eco``'s
                                       54.49 mW
Mean core_clk insertion delay          within 0.1 ns of ``btr_eco``'s 2.159 ns (slow)
                                       and 0.907 ns (fast)
SRAM clock advance                     the released window, 1.05 to 1.35 ns at slow
=====================================  ==============================================

13.2 Where the power goes
-------------------------

Run 18 split ``btr_eco``'s power by unit and class from sign-off's
instance power, measured the phases of the workload and the duty of every
released clock gate. The workload is 29.1 % table loading over the
register port, 65.8 % correlation and 5 % capture, resampling, transfers
and waiting. The correlator's eight group gates and the peak gate are open
65.8 % of the cycles, the resampler's 44.3 % and the ingest's 0.4 %. A scan
flop draws 3.5 to 3.7 uW when it is clocked in every cycle and almost never
loads, so the clock edge is most of a flop's power. The 2,280 flops
without a gate draw 11.4 mW, and 1,148 of them load in under 5 % of the
cycles. The lane accumulators, behind the group gates, draw 8.5 mW and
change only on a reference term, which is present in 43.8 % of the cycles.

13.3 Power budget
-----------------

The measures were taken in the order that run 18 gave, and each was judged
by sign-off's power check on a routed layout (run 20). The gating measures
are carried by the same patches, one a unit, so they are judged together
and split by unit. The budget is listed below in mW.

==============================================  ==============  ===============
Measure                                         Planned         Measured
==============================================  ==============  ===============
Idle gating of the scheduler, buffer bank,      5 to 8          16.10 together
unique-word store, peak unit and resampler                      (54.49 to 38.39)
Register-group gating in every core_clk unit    3 to 5
Lane gates on the reference terms               none
Clock tree with buf_4 leaves, padded to         0.5 to 1.5      0.33 (38.39 to
``btr_eco``'s insertion delay                                   38.07)
Synthesis aimed at 7.0 ns                       under 1         not measured
Decap cells as fill                             none            leakage only
Total                                           9 to 15         16.43, to 38.07
==============================================  ==============  ===============

The largest yields by unit are the correlator (2.89), the peak unit
(3.32), the scheduler (2.27), the clock trunk (1.94), the resampler (1.91),
the unique-word store (1.53) and the register interface (1.09). Synthesis
was aimed at 7.0 ns, 1.7 ns under the period, because the lane accumulators
close about 0.8 ns better after layout than in synthesis's estimate, and
aims of 7.5 and 8.0 ns gave the same area within 0.1 %. The goal is met
with 7.9 mW to spare, so no measure was extended.

Commit a294ab0 made the per-element arrays of the ingest and resampler
patches packed, so that sign-off's RTL check reads them as registers
(record of runs 21 to 24, Section 4). The logic is the same, but the
register names and so the placement changed. The layout of run 23 from
that commit reads 37.79 mW, 16.70 mW under ``btr_eco`` and 8.2 mW under
the goal.

13.4 Enables
------------

Each gate's enable is the released load condition of its registers in the
same cycle, so a gated register is clocked in every cycle where
``btr_eco`` loads it. Where a register holds a value that its input would
only restore (an accumulator adding zero, a result taking zero), the
enable leaves out those cycles. An enable computed a cycle early resets to
the released load condition, and gates of registers with a non-zero reset
value are open in reset, so the first cycle after reset loads as in
``btr_eco``. No enable uses a port input of the same cycle. Where it would
(the resampler's output register on ``dmd_ready``), the gate takes a wider
enable and the hold multiplexer stays. Every gate has ``scan_en`` as its
test enable and its clock-gating setup at 8.70 ns is met at slow, with
+1.75 ns in the flow's estimate.

Every enabled SRAM cycle is exactly one read or one write, no SRAM is
enabled, read or written in more cycles than in ``btr_eco`` on the same
stimulus, and while the block is idle, with every descriptor sent and no
register transfer open, no SRAM is enabled and no clock gate passes an edge.

13.5 Build
----------

The settings in which the derivative differs from ``btr_150``'s build are
listed below by stage.

==================  ==============================================================
Stage               Setting
==================  ==============================================================
RTL                 ``make lp-rtl``: the frozen RTL copied to ``build/btr_lp/rtl``
                    and every patch of ``eco/btr_lp`` applied without fuzz
Synthesis           target period 7.0 ns on the updated kit's cell set, every
                    ``btr_clock_gate`` kept under its RTL name
Floorplan           released outline, keep-out, SRAM places and pins, the band
                    of SRAM output registers made deeper for the unique-word
                    store's 144 registers
Placement           every clock gate moved to the centre of its registers, port
                    buffers at their pins as for the grade
Clock tree          buf_4 leaves of eight registers, released trunk, padded at the
                    root to ``btr_eco``'s insertion delay, SRAM branch of buf_16
                    advanced by 1.12 ns, reset trees as for the grade
Fill                ``sg13g2_decap_8`` and ``sg13g2_decap_4`` ahead of plain fill
                    (run 19)
Own checks          floorplan check against 52 %, growth by unit, footprint,
                    banned cells, scan shift, four-state reset, hold buffers,
                    clocks against ``btr_eco``, SRAM and reset paths at 8.70 ns,
                    power by unit, lock-step with the released RTL
==================  ==============================================================

The start utilization is 50.66 % by the plan's definition, 1.34 points
under the released 52 %, because the gates replace hold multiplexers.
Synthesis gave 40,946 cells and 1,332,141 um2, 2.9 % under the frozen
netlist's area.

13.6 Comparison with the released block
---------------------------------------

Neither the locked bench nor the equivalence check compares the derivative
with ``btr_eco``. ``make check-lockstep`` simulates the released and the
patched RTL side by side, on the 13 bench runs and on four random seeds
with resets of either domain at random cycles, each in two-state and
four-state simulation, and compares every output in every cycle. No
difference is allowed. ``make check-lockstep-fail`` shows that it fails on
a patch that drops a load, on a missing simulator and on runs cut short.
The comparison holds ``scan_en`` at 0.

14 Functional ECO btr_fe
========================

``btr_fe`` is ``btr_eco`` with one register more, taken into the chip as an
ECO of ``btr_eco``'s routed database. The chip keeps the block's footprint,
clock latency and pin timing, and takes a new netlist, GDS, SPEF, abstract,
timing views and scan chain description with the list of changed cells.
The thresholds and minimum energy are set per carrier, but the hub
controller sees only ``DROPS`` and ``BURSTS``, while undetected bursts show
only on the demodulator stream. ``MISSES`` gives it the count of undetected
bursts of each carrier. ``btr_150`` and ``btr_lp`` do not take the register.

14.1 Register
-------------

``MISSES`` sits at 0x0E in ``u_regs`` on core_clk beside ``DROPS``
(interface specification, Section 3.3). Each of its four 8-bit counts rises
by one when the demodulator stream takes the beat of an undetected burst of
its carrier, in the cycle in which ``BURSTS`` counts the same beat, and stops
at 0xFF. A write loads all four, and a write wins over an event of the same
cycle. The resampler registers the taken beat with ``dmd_sob`` and
``dmd_eob`` both set as a miss event, one cycle after the beat as
``BURSTS``' event, and gives the carrier from its descriptor register, which
holds it until the next job is accepted in that cycle at the earliest.

In ``shift`` the chain that takes the new flops is longer, and nothing else
that the ports show in ``func`` changes in any cycle but ``reg_rdata`` in
the acknowledge of a read of 0x0E.

14.2 Limits
-----------

The sign-off configuration ``btr_fe`` includes the locked
``btr_fe.limits.toml``, which holds ``btr_eco``'s limits, on the updated kit
of Section 11 and without banned cells. What ``btr_eco`` built stays: the
outline, keep-out, SRAM places, signal and TopMetal1 supply pins, the place
of every released cell, and the clock tree of the released registers, whose
mean insertion delay stays within 0.1 ns of ``btr_eco``'s at slow and fast,
with the SRAM advance in its window. Sign-off's ``[frozen]`` table holds the
layout to ``btr_eco``'s final database in ports, pins, pin order, outline,
placement and clock tree, with the new leaf buffers, the flops on them and
the spare flops listed as exceptions.

14.3 Change budget
------------------

An instance added, removed, resized or moved counts once against
``btr_eco``'s 54,317 instances (the 54,167 of the frozen database and the
150 that the kit update added). The budget is 2 %, or 1,086 instances, and
spare cells count apart. The projection from the RTL change and the counts
of run 27 are listed below.

==============================================  ==========  ==============
Part                                            Projected   Run 27
==============================================  ==========  ==============
Count and event registers                       33          33
Their logic, copied from the new netlist        about 250   189
Joins at the read register's input              32          32
Leaf buffers of the new flops                   5           5
Reset and scan-enable buffers                   up to 10    10
Repair buffers, antenna diodes                  up to 100   42
Total                                           about 430   311 (0.57 %)
==============================================  ==========  ==============

By unit, the 311 added instances of run 27 are 296 in ``u_regs``, 8 in
``u_resamp``, one buffer in ``u_sched``, the five leaf buffers of the clock
tree and one antenna diode, counted by ``make check-changes-fe``.

Copying the read register's whole fan-in cone from the new netlist would
replace ``u_regs``' read select, about 140 data terms, and count each of its
gates twice, once removed and once added. The patch therefore keeps the
released read select and brings the counts in through a term of their own,
``misses_read``, which is ORed into the read register's input. Synthesis
keeps that term as a wire, so the ECO finds it by name.

14.4 Method
-----------

No tool computes a functional patch, so the ECO is a scripted stage of
``flow/fe.tcl`` on ``btr_eco``'s routed database, with the patch computed by
``flow/fe_patch.py``. The steps are listed below.

==================  ==============================================================
Step                Action
==================  ==============================================================
RTL                 ``make fe-rtl``: the frozen RTL copied to ``build/btr_fe/rtl``
                    and the patches of ``eco/btr_fe`` applied, one a unit
                    (``btr_resamp``, ``btr_regs``, ``btr``)
Synthesis           the patched RTL on the updated kit at the released aim of
                    6.5 ns; the netlist is also sign-off's equivalence reference
Patch               registers that ``btr_eco`` lacks, found by name; their data
                    cones traced back to registers and ports that both netlists
                    share, a gate that ``btr_eco`` already has with the same
                    inputs taken as it is; every released register that the new
                    registers reach must take a named term at its input
Insertion           new registers as scan flops, the copied gates, and an OR at
                    each joined register's input; gates left without a load are
                    swept (none in run 27)
Placement           each new cell at the mean place of its neighbours, then
                    legalized with every released cell locked
Clock               the new flops in groups of eight, each group on a new leaf
                    buffer, the twin of its reference register's leaf, on the
                    nearest tree net one level above the leaves with room under
                    the same root; ungated core_clk for every new flop
Reset, scan enable  the reference register's nets, or a twin of their driver
                    where the fanout of eight is full
Scan                the new flops in nearest-neighbour order into chain 1, after
                    the ``u_regs`` flop that lies nearest
Spare cells         Section 14.5
Repair              setup and hold with every released cell and untouched net
                    held, on the placement estimate and again on extracted wires
                    after the first route
Routing             incremental global route, the touched nets' wires removed,
                    detailed route, antenna repair, fill
==================  ==============================================================

The register that the new logic reaches is named in ``flow/fe.mk``
(``u_regs.core_rdata`` with the term ``u_regs.misses_read``). Any other
released register or output port that the new registers reach stops the
patch.

14.5 Spare cells
----------------

The base of ``btr_eco`` has no spare cells, so this change takes every
layer. The same ECO adds spare cells, so that the next small change can be
made in metal only. They stand in clusters on a grid of 250 um over the
core, leaving out grid points inside a macro's halo or the keep-out, and
each cluster holds the cells listed below. Their inputs are tied low through
tie cells of their own, their outputs stay open, every spare is kept by
dont_touch, and no spare flop is in a scan chain. Run 27 placed 609 of them
in 29 clusters, 1.1 % of the instances. They are listed in
``fe_spares.txt`` of the hand-off.

=====================  =====
Cell                   Count
=====================  =====
``sg13g2_sdfrbp_1``    1
``sg13g2_nand2_2``     2
``sg13g2_nor2_2``      2
``sg13g2_xor2_1``      1
``sg13g2_mux2_2``      2
``sg13g2_a21oi_2``     2
``sg13g2_o21ai_1``     2
``sg13g2_inv_2``       2
``sg13g2_buf_2``       2
``sg13g2_tielo``       5
=====================  =====

The kit has no two-input OAI of drive 2, so that kind is the drive-1 cell.

15 Metal-only ECO btr_mo
========================

``btr_mo`` is ``btr_fe`` with two register changes made in metal only. The
chip takes ``btr_fe`` and holds its base layers as fixed, so every cell of
``btr_fe`` keeps its master, place and orientation, fill and decap cells
included, and only connections and the signal wires and vias on Metal1 to
Metal5 change. The chip keeps the footprint, pins, abstract, clock tree,
scan chains and every mask below Metal1, and takes new metal masks, GDS,
netlist, SPEF, constraints and timing views with the lists of spare cells
used, nets changed and mask layers that differ.

15.1 Change
-----------

The hub controller adds ``BURSTS`` and the four ``MISSES`` counts to get the
descriptors sent, and reads ``BURSTS`` as the count of detected bursts. In
``btr_fe`` ``BURSTS`` counts every descriptor, so an undetected burst is
counted twice. In ``btr_mo`` ``BURSTS`` counts the descriptors of detected
bursts only, and an undetected burst's beat counts in ``MISSES`` alone. A
read-only register ``REV`` at 0x03 reads 1, so that software can tell the
database it runs on. Both rows are given in the interface specification,
Section 3.3, for ``btr_mo`` alone. Nothing else that the ports show
changes, in ``func`` or ``shift``, and the scan chains and their
description stay as ``btr_fe``'s.

15.2 Logic
----------

Both changes are named terms that synthesis keeps, as ``btr_fe`` kept
``misses_read``, so the ECO maps only their cones. The terms are listed
below.

=================  ==================================================  ===============================
Term               Function                                            Where it enters
=================  ==================================================  ===============================
``count_event``    ``burst_event`` and not ``miss_event``              every ``u_regs`` load of
                                                                       ``burst_event`` (the BURSTS
                                                                       increment)
``rev_read``       ``register_read`` and address 0x03                  bit 0 of the read register,
                                                                       ORed beside the read select
                                                                       and the ``MISSES`` term
=================  ==================================================  ===============================

``burst_event`` and ``miss_event`` are registers of ``u_resamp``, set in the
same cycle for the same taken beat, and both reach ``u_regs`` already. A
diff of the ``BURSTS`` registers' whole cones would differ gate for gate,
because ``btr_fe``'s were synthesized on the kit as installed, and would
need an incrementer that the spare cells cannot give. No flop is needed.

15.3 Limits
-----------

The sign-off configuration ``btr_mo`` includes the locked
``btr_mo.limits.toml``, which holds ``btr_fe``'s limits. Sign-off's
``[frozen]`` table holds the layout to ``btr_fe``'s final database in base
layers, ports, pins, pin order, outline and clock tree, and holds the grid's
TopMetal1 and TopVia1 as layers, with no exception. Its figures must show no
cell added, removed, resized or moved.

15.4 Method
-----------

No tool maps a change onto spare cells, so the ECO is a scripted stage,
``flow/mo.tcl``, on ``btr_fe``'s routed database, with the mapping computed
by ``flow/mo_map.py``. The steps are listed below.

==================  ==============================================================
Step                Action
==================  ==============================================================
RTL                 ``make mo-rtl``: ``btr_fe``'s patched RTL copied to
                    ``build/btr_mo/rtl`` and the patch of ``eco/btr_mo`` applied
                    (``btr_regs`` alone)
Synthesis           the patched RTL on the updated kit at the released aim; the
                    netlist is sign-off's equivalence reference
Cut                 each term's cone traced back to registers and ports of the new
                    netlist, at most 20 of them; every net of the cone is given
                    its function over those registers by exhaustive simulation,
                    and a net whose function, or its complement, ``btr_fe``'s
                    netlist already has on a net with room under the fanout
                    limit is a boundary of the cut
Mapping             what lies between the term and its boundaries, with the
                    released input of a joined register, mapped for area onto
                    the spare kinds alone, with tie-low as the only constant;
                    the mapping is proved by synthesis
Assignment          each gate on the nearest free spare of its kind to the cells
                    on the nets it joins, in three passes so that chained gates
                    follow each other
Connection          the spare inputs leave their tie nets for the boundary nets,
                    new nets join chained gates, the loads of a replaced net
                    move to the term, and a joined register's input moves to the
                    term; a tie cell left without load stays
Checks              every net that a spare input joins within the fanout limit
                    of eight, and every cell as in ``btr_fe``
Routing             incremental global route of the changed nets, their old wires
                    removed and every other wire kept, then detailed route; a DRC
                    or antenna fault stops the stage, and no diode is added
==================  ==============================================================

The global router's own antenna step may move a changed net to a higher
layer (a jumper), which is a change of layer and adds no cell. Setup and
hold are met by the choice of spare and the route. Should a change need a
new or resized cell or a flop, the stage stops, and the change comes back to
this plan first.

15.5 Spare cells taken
----------------------

The layout of run 32 took seven of the 464 spare logic cells of
``btr_fe``. The gates and the nets they join are listed below.

================  ==========  ===========  ===========================================
Term              Cell        Cluster      Nets joined
================  ==========  ===========  ===========================================
``count_event``   INV2        14           ``burst_event``
``count_event``   NOR2        14           ``miss_event``, the inverter
``rev_read``      NAND2       6            two buffered copies of ``hold_addr[1:0]``
``rev_read``      NOR2        1            two nets of the address decode
``rev_read``      NAND2       1            the decode that ``MISSES`` also uses, the NOR
``rev_read``      INV2        6            the released input of ``core_rdata[0]``
``rev_read``      OAI21       6            the three gates above
================  ==========  ===========  ===========================================

Each gate takes the free spare of its kind that gives its nets the
shortest wire, so the two gates on the address decode sit in cluster 1
beside the register port and the rest in cluster 6 beside ``u_regs``.
Twenty-three nets changed: the 8 nets of ``btr_fe`` that a spare input
joined or a load left, 8 tie nets that lost loads, and 7 new nets. The
largest fanout reached is 6, on ``hold_addr[1]``. The lists are
``mo_spares_used.txt`` and ``mo_nets.txt`` of the hand-off, and the
spares left are listed by cluster and kind in ``mo_spares_left.txt``.
