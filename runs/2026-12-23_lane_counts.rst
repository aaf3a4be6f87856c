.. ======================================================================
.. 2026-12-23_lane_counts.rst : bench runs at 48 and 96 lanes
.. ======================================================================

===========================================
Bench at 48, 64 and 96 lanes: three misses
===========================================

The specification accepts 48 to 96 lanes. ``make check-lanes`` builds the
RTL at 48 and 96 lanes and, before this record, ran six of the bench's runs
there. Three misses stood: ``abandon`` at 96 lanes, ``collide`` at 96 lanes
and ``collide`` at 48 lanes. None of them was a design fault. The RTL of
commit 84eaf1f is unchanged, and so is the signed-off layout.

1 abandon at 96 lanes
=====================

The run failed four STATUS reads:

::

   MISMATCH STATUS after the held bursts left: expected 00000000, seen 00000100

Bit 8 (correlator busy) was still set. The case read STATUS a fixed 64
cycles after the last burst left, and a 96-lane pass of 2W + LANES = 112
cycles outlasts that. The idle STATUS reads now wait one pass of
2W + LANES cycles after the last descriptor, for the lane count in use.
Every check of the run is kept. At 64 lanes the four reads move about 8
cycles later.

2 collide at 96 lanes
=====================

The bench rejected its own stimulus:

::

   stimulus outside the specification: ... carrier 3 entry 23 opens within 8 cycles of a buffer release

The case opened one window a carrier in a slot of 110 cycles at one beat in
four. At 96 lanes the four passes of 2W + LANES cycles and the last burst's
start, descriptor, sample and release latencies take 464 cycles against a
slot of 440, so the queue grew until a window found no free buffer. The
slot is now derived from those terms and lengthened where they do not fit:
110 cycles at 48 and 64 lanes, as before, and 140 at 96. The 48- and
64-lane stimulus is unchanged cycle for cycle.

3 collide at 48 lanes
=====================

Seeds 2 and 3 failed, and at 64 lanes seed 8 failed in the same way:

::

   cycle 33064 MISMATCH demodulator sample 0 of burst 158 (carrier 2 entry 15 tag 5, done at cycle 32939): expected 0022ffd4 ..., seen 002fffe4
   SUMMARY test=collide seed=2 lanes=48 cycles=33069 bursts=159 drops=0 errors=6

The waveform of seed 2 shows the sequence. Burst 158 uses coefficient
phase 20. Its window completed at cycle 32939, the case wrote phase 20 (word
v1) at 32992, the resampler read phase 20 at 33049 and got v1, the case
wrote phase 20 again (v2) at 33061, and the samples left from v1. The
buffer words read by the resampler matched those written by ingest, and the
samples recomputed from them with v0, v1 and v2 give the expected, the seen
and the model's alternative values respectively.

The design follows the specification: the resampler reads the phase once a
burst (plan, Section 4.5), and a read of a word that a register write
changes returns the old or the new word, whole (interface, Section 3.4).
The bench's model kept one alternative word a burst and overwrote it at
each rewrite, so the middle word of two rewrites was rejected. It also
credited a word written after the burst's descriptor. At 48 lanes the
passes are shorter, so the resampler accepts the burst earlier and its read
falls between the two rewrites. The 64-lane design reaches the same state,
as seed 8 showed.

The interface now states the rule (Section 3.4): such a burst takes one of
the words that the phase held from the completion of its window to its
descriptor. The model keeps every such word as a candidate and credits none
written after the descriptor is first offered.

4 Directed run at 64 lanes
==========================

The bench run ``rewrite`` (seed 13) drives a 64-lane design into that
state. Burst A holds the resampler behind a low ``dmd_ready`` while burst B
waits; B's phase is written, A is released so that the resampler accepts B
and reads its phase, and the phase is written again before B's descriptor
is taken. The run checks from the ports that the first write was
acknowledged before A's last sample, that the second was requested after
B's descriptor was offered, and that B's samples are those of the first
rewrite.

::

   rewrite: phase 32 written at cycles 6098 to 6112 and 6222 to 6236, A's last sample at 6136, B's descriptor offered at 6152 and taken at 6244, B took the first rewrite
   BENCH PASS

With the earlier model the same run fails:

::

   MISMATCH rewrite: the model credits burst B with a word written after its descriptor was offered
   MISMATCH demodulator sample 0 of burst 1 ... expected ffd60028, seen 001fffe6

5 Results
=========

The runs before and after the bench changes are listed below.

===============================  =====================  =====================
Run                              Before                 After
===============================  =====================  =====================
collide, seeds 1-12, 48 lanes    10 of 12 pass          12 of 12 pass
collide, seeds 1-12, 64 lanes    11 of 12 pass          12 of 12 pass
collide, seeds 1-12, 96 lanes    stimulus rejected      12 of 12 pass
abandon at 96 lanes              fail                   pass
``make check-lanes``             11 of 12 runs pass     14 of 14 runs pass
Bench, 64 lanes (sign-off)       12 of 12 runs pass     13 of 13 runs pass
``FIGURE burst_cycles``          384                    384
===============================  =====================  =====================

``make check-lanes`` now runs ``collide`` too, takes each run's seed from
the bench list, and builds with the RTL's assertions on; none fired at 48
or 96 lanes. An assertion planted to fail stopped both builds' runs, and
the check failed.

The ``collide`` slot rule is a throughput rule. That every window finds a
free buffer rests on the bench's run-time stimulus check, which passed on
seeds 1 to 12 at each lane count. Which word the model chooses among three
or more candidates is decided by a port watcher that the ``collide`` case
starts, so a future case that rewrites phases by other means must start it
too.
