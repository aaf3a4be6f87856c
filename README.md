# Oujda-BTR

Oujda-BTR is the burst timing estimator of a satellite hub MF-TDMA receiver.
It captures the burst windows of up to four carriers into six SRAM buffers,
correlates each against its QPSK unique word in 64 parallel lanes, refines the
correlation peak to 1/64 sample and resamples the burst at symbol spacing for
the demodulators. The block is one flat level on IHP SG13G2 with nine SRAM
macros and about 55,000 placed cells, in three signed-off databases: `btr`
at 115 MHz, `btr_eco` (the same block after the kit update) and `btr_150`,
a 150 MHz speed grade with the same footprint, built on the updated kit.

![Layout of btr](runs/btr_layout.png)

The layout of `btr_150` is `runs/btr_150_layout.png`.

## Targets and results

The targets of the specification are listed below against the measured
results of run 16, release 1.1: one `make signoff` from a clean checkout of
commit 838c228, which built and signed off all three levels (record
`runs/2026-12-24_release_1.1.rst`). The netlists and DEFs of `btr` and
`btr_eco` are byte for byte those of release 1.0 (commit a30dd69), rebuilt
by run 12. Sign-off means the installed `signoff` command. The other figures
come from the project's own scripts, run in the same call.

| Target | Specification | Frozen, `btr` | ECO, `btr_eco` | Grade, `btr_150` | Measured by |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | sign-off |
| core_clk period, func | 8.70 ns; grade 6.666 ns | 8.70 ns | 8.70 ns | 6.666 ns | sign-off |
| core_clk setup, slow, 0.26 ns uncertainty, 5 % OCV | slack >= 0 | +1.628 ns | +1.558 ns | +0.371 ns | sign-off |
| Setup, every mode and corner | slack >= 0 | +0.374 ns (shift, slow) | +0.160 ns (shift, slow) | +0.371 ns (func, slow) | sign-off |
| Hold, 50 ps uncertainty, fast | slack >= 0 | +0.042 ns | +0.094 ns | +0.066 ns | sign-off |
| Port budgets (3.5, 4.3, 3.9, 11 ns) | as specified | met | met | met | sign-off |
| Crossings and reset ports, bound | one core_clk period | 8.70 ns, met | 8.70 ns, met | 6.666 ns, met (shift +1.272 ns) | sign-off |
| Burst rate, sustained workload | <= 384 cycles a burst | 384 | 384 | 384 (390,600 bursts/s) | bench, `FIGURE burst_cycles` |
| Broadcast latency | <= 4 cycles | 4, asserted every cycle | 4 | 4 | RTL assertions in the bench |
| Die area, frozen at RTL freeze | 3,153,100 to 3,153,300 um2 | 3,153,228 um2 | 3,153,228 um2 | 3,153,228 um2 | sign-off goal `die_area_um2` |
| Start utilization, at the floorplan | 52 % | 52.00 % (plan's definition) | unchanged outline | 52.43 %, held to its own figure | `scripts/check_floorplan.tcl` |
| Utilization, at sign-off | - | 51.8 % (`utilisation_pct`) | 51.9 % | 52.7 % | sign-off |
| Footprint of release 1.0 | unchanged | - | unchanged | unchanged | sign-off `frozen`, `scripts/check_footprint.py` |
| Static IR drop per rail | <= 3 % | 0.064 % | 0.066 % | 0.104 % | sign-off |
| Hold buffers | < 8 % of cell area | 0.039 % | 0.180 % | 0.086 % | `scripts/hold_buffers.py` |
| Instances changed by the ECO | <= 12 % | - | 0.46 % (251 of 54,167: 150 added, 101 resized, 3 of them also moved) | - | `scripts/eco_changes.py` |
| Banned cells | 0 after the kit update | 101 | 0 | 0 | `scripts/eco_changes.py`, `scripts/check_cells.py` |
| Macros, pins, outline after the ECO | unmoved | - | unmoved | - | sign-off `frozen`, `scripts/eco_changes.py` |
| DRC, LVS | clean | clean | clean | clean | sign-off |
| Cells after synthesis | ceiling 93,000 | 46,298 | 46,298 | 46,945 | sign-off `size` |
| Power, workload | - | 53.8 mW | 54.5 mW | 70.8 mW | sign-off |

## Status

**Release 1.1** is commit 838c228. From a clean checkout of it, run 16,
one call of `make signoff` with an empty build folder, built the netlist,
the layout to GDS and the hand-off views of all three levels, the ECO
included, in 123 minutes. It gave SIGNOFF PASS on `btr` (30 passed), on
`btr_eco` (31 passed) and on `btr_150` (31 passed), and every project
script passed. Run 17 then ran `signoff run --release` on that build:
SIGNOFF PASS on `btr` (31 passed), on `btr_eco` (32 passed) and on
`btr_150` (32 passed), nothing open. The record, with the closing report lines of
every run, is `runs/2026-12-24_release_1.1.rst`.

Releases are named by commit. Release 1.0 is commit a30dd69 (runs 10 and
11, record `runs/2026-12-23_release_1.0.rst`).

New in release 1.1:

* The speed grade `btr_150`: core_clk at 6.666 ns on the updated kit from
  synthesis on, in release 1.0's outline, keep-out, SRAM places and pin
  places. It needed no RTL change: synthesis aims at 5.0 ns, the SRAM clock
  runs 1.5 ns ahead of the registers, each reset port drives a balanced
  buffer tree through its synchronizer's bypass, and the port buffers stand
  at their pins (runs 13 to 15; plan, Section 12). It has its own floorplan,
  footprint and banned-cell checks, and CI runs its bench, its flow through
  global placement with those checks, its equivalence check and its early
  sign-off.
* The ECO's change list names every kind of change of an instance. Three
  cells that the ECO resized were also moved by legalization, which sign-off
  counts as 3 moved; the list gives them as `resized,moved`, and
  `scripts/eco_changes.py` fails on a layout with a change that its list
  lacks.
* Liberty views of the `shift` mode at every corner for `btr_eco` and
  `btr_150` (integration notes, Section 6.5). `btr` keeps the `func` views
  it was released with.

What is open or was not run:

* The directed run `rewrite` is an extra run of the bench, because the
  bench holds twelve runs at most. Sign-off runs it in its mutants and
  coverage checks, and these do not count it at a release.
* A release of over 10,000 cells leaves out the kit's extra DRC rules.
  Run 16 ran all 862 rules on every level, clean.
* The rtl check rests 220 to 228 of 23,634 compare points of the peak unit's
  partial products on 20,000 random cycles.
* The correlator and peak unit are larger than planned, so the block has
  46,298 cells after synthesis (46,945 in the grade) against the planned
  31,000 (plan, Section 2). The sign-off ceiling holds.
* Density rules were not checked, and the SRAM macros are black boxes for
  DRC and LVS.
* Sign-off's timing leaves out the reset clear arcs. The project's
  `scripts/sram_paths.tcl` times them into the SRAM pins on all three
  databases.
* In the `shift` views, `scan_en` and `scan_mode` are constant by case
  analysis, so no view times their switching, and the `shift` views are not
  compared with flat timing.

## Use

The test command, which CI runs:

    make ci

It runs the sign-off command's checks of the lock, design, bench, coverage
and mutants, the flow through global placement with the floorplan and scan
check, the equivalence check of the placed netlist against the RTL, the
early sign-off of the placed layout, the own checks' bad-input tests, and
the mutant proofs with their bad-input test. For the grade it runs the
bench at 6.666 ns, the flow through global placement with the floorplan,
footprint and banned-cell checks and their bad inputs, the equivalence
check and the early sign-off.

Other targets:

| Target | Result |
|---|---|
| `make` | synthesis, layout to GDS and pictures in `build/` |
| `make signoff` | everything from a clean checkout, the ECO and the grade included, then the whole sign-off of each level and the own checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of the frozen database in `build/handoff/`, after `make signoff` |
| `make eco` | the kit-update ECO on the frozen database |
| `make handoff-eco` | the same views of the ECO database in `build/eco/handoff/`, with the list of changed cells, after the ECO's sign-off |
| `make views` | copies the LEF, Liberty and change list of both databases into `views/` |
| `make check-handoff` | the ECO database's views read as the chip reads them |
| `make own-checks`, `make own-checks-eco` | scan shift, four-state reset, hold-buffer share, clock report and paths of each database |
| `make check-lanes` | short runs of the RTL at 48 and 96 lanes |
| `make check-paths` | SRAM pin, broadcast, readout and reset-clear path slack |
| `make check-mutant-proofs` | proofs that the listed surviving mutants change no output |
| `make grade-final` | synthesis and layout of `btr_150` to GDS in `build/btr_150/` |
| `make signoff-150` | the grade's views, sign-off, own checks and hand-off views |
| `make grade-views`, `make grade-handoff` | the grade's committed views in `views/btr_150/`, and every view in `build/btr_150/handoff/` |
| `make check-floorplan-150`, `make own-checks-150` | the grade's floorplan, footprint and growth report, and its own checks on the final database |

## Tools

The project needs the installed sign-off command `signoff`, which is its
sign-off, and the synthesis, layout, simulation and equivalence programs
named in [tools/README.rst](tools/README.rst), with OpenROAD, Yosys,
Verilator and KLayout. `build/` is a work folder and is never committed.

The environment must give `PDK_ROOT` (the folder that holds
`ihp-sg13g2`), `FLOW_HOME` (OpenROAD-flow-scripts' `flow` folder, for the
platform's technology LEF and layer map) and `signoff` on the PATH, and
KLayout's Python module for `make check-handoff`. The flow runs on
`FLOW_THREADS` = 8 threads and sign-off on `SIGNOFF_CORES` = 6. From a
clean checkout, `make signoff` took 123 minutes in run 16 for the three
levels, most of it in the three sign-off runs; the layout of one level
alone takes two to three minutes.

## Documents

| Document | Content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | specification: function, formats, pipeline, clocks, floorplan, kit update, speed grade |
| [doc/interface.rst](doc/interface.rst) | ports, streams, register port, registers, collisions, resets |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the tests that cover them |
| [doc/integration.rst](doc/integration.rst) | hand-off views and notes for the chip |
| [runs/runs.rst](runs/runs.rst) | runs table and records |
