# Oujda-BTR

Oujda-BTR is the burst timing estimator of a satellite hub MF-TDMA receiver.
It captures the burst windows of up to four carriers into six SRAM buffers,
correlates each against its QPSK unique word in 64 parallel lanes, refines the
correlation peak to 1/64 sample and resamples the burst at symbol spacing for
the demodulators. The block is one flat level on IHP SG13G2 with nine SRAM
macros and about 55,000 placed cells, in five databases: `btr` at 115 MHz,
`btr_eco` (the same block after the kit update), `btr_150`, a 150 MHz
speed grade, `btr_lp`, a power derivative of `btr_eco` with clock gating,
and `btr_fe`, a functional ECO of `btr_eco`'s routed database that adds the
register `MISSES`. The grade and the derivative are built on the updated
kit in the footprint of release 1.0.

![Layout of btr](runs/btr_layout.png)

The layouts of `btr_150`, `btr_lp` and `btr_fe` are
`runs/btr_150_layout.png`, `runs/btr_lp_layout.png` and
`runs/btr_fe_layout.png`. `runs/btr_fe_change.png` shows only the cells
that the functional ECO added: its change beside the register port, the
miss event at the resampler, and the spare clusters on a 250 um grid.

## Targets and results

The targets of the specification are listed below against measured results
of release 1.2 (commit 2bcfeb7): run 25, one `make signoff` from a clean
checkout of it that built and signed off all four levels, whose netlists,
DEFs and GDS of `btr`, `btr_eco` and `btr_150` are those of release 1.1
(commit 838c228) and of `btr_lp` those of run 23, compared by
`make compare-build` (record `runs/2026-12-25_release_1.2.rst`). Sign-off
means the installed `signoff` command. The other figures come from the
project's own scripts, run in the same call.

| Target | Specification | Frozen, `btr` | ECO, `btr_eco` | Grade, `btr_150` | Power derivative, `btr_lp` | Measured by |
|---|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | sign-off |
| core_clk period, func | 8.70 ns; grade 6.666 ns | 8.70 ns | 8.70 ns | 6.666 ns | 8.70 ns | sign-off |
| core_clk setup, slow, 0.26 ns uncertainty, 5 % OCV | slack >= 0 | +1.628 ns | +1.558 ns | +0.371 ns | +1.689 ns | sign-off |
| Setup, every mode and corner | slack >= 0 | +0.374 ns (shift, slow) | +0.160 ns (shift, slow) | +0.371 ns (func, slow) | +1.689 ns (func, slow) | sign-off |
| Hold, 50 ps uncertainty, fast | slack >= 0 | +0.042 ns | +0.094 ns | +0.066 ns | +0.054 ns | sign-off |
| Port budgets (3.5, 4.3, 3.9, 11 ns) | as specified | met | met | met | met | sign-off |
| Crossings and reset ports, bound | one core_clk period | 8.70 ns, met | 8.70 ns, met | 6.666 ns, met (shift +1.272 ns) | 8.70 ns, met | sign-off |
| Burst rate, sustained workload | <= 384 cycles a burst | 384 | 384 | 384 (390,600 bursts/s) | 384 | bench, `FIGURE burst_cycles` |
| Broadcast latency | <= 4 cycles | 4, asserted every cycle | 4 | 4 | 4 | RTL assertions in the bench |
| Ports cycle for cycle as `btr_eco` | `btr_lp`: every output, every cycle | - | - | - | 34 of 34 runs equal, no difference allowed | `make check-lockstep` |
| Power, workload, typical | `btr_lp`: <= 46.0 mW | 53.8 mW | 54.5 mW | 70.8 mW | 37.8 mW | sign-off |
| Mean core_clk insertion delay | `btr_lp`: within 0.1 ns of `btr_eco` | 2.111 / 0.890 ns (slow / fast) | 2.159 / 0.907 ns | 2.618 / 1.112 ns | 2.225 / 0.933 ns (+0.066 / +0.026) | sign-off `clocks` |
| Die area, frozen at RTL freeze | 3,153,100 to 3,153,300 um2 | 3,153,228 um2 | 3,153,228 um2 | 3,153,228 um2 | 3,153,228 um2 | sign-off goal `die_area_um2` |
| Start utilization, at the floorplan | 52 % | 52.00 % (plan's definition) | unchanged outline | 52.43 %, held to its own figure | 50.66 %, held to its own figure | `scripts/check_floorplan.tcl` |
| Utilization, at sign-off | - | 51.8 % (`utilisation_pct`) | 51.9 % | 52.7 % | 51.2 % | sign-off |
| Footprint of release 1.0 | unchanged | - | unchanged | unchanged | unchanged | sign-off `frozen`, `scripts/check_footprint.py` |
| Static IR drop per rail | <= 3 % | 0.064 % | 0.066 % | 0.104 % | 0.060 % | sign-off |
| Hold buffers | < 8 % of cell area | 0.039 % | 0.180 % | 0.086 % | 0.247 % | `scripts/hold_buffers.py` |
| Instances changed by the ECO | <= 12 % | - | 0.46 % (251 of 54,167: 150 added, 101 resized, 3 of them also moved) | - | - | `scripts/eco_changes.py` |
| Banned cells | 0 after the kit update | 101 | 0 | 0 | 0 | `scripts/eco_changes.py`, `scripts/check_cells.py` |
| Macros, pins, outline after the ECO | unmoved | - | unmoved | unmoved | unmoved | sign-off `frozen`, `scripts/eco_changes.py` |
| DRC, LVS | clean | clean | clean | clean | clean | sign-off |
| Cells after synthesis | ceiling 93,000 | 46,298 | 46,298 | 46,945 | 40,937 | sign-off `size` |

## Status

**Release 1.2** (commit 2bcfeb7, runs 25 and 26, record
`runs/2026-12-25_release_1.2.rst`) is the latest release. It holds `btr`,
`btr_eco`, `btr_150` and the power derivative `btr_lp`, all four signed off.
Run 25, one `make signoff` from a clean checkout of 2bcfeb7 beside the lock
with an empty build folder and `HOME`, took 2 hours 19 minutes, exited 0
and gave SIGNOFF PASS on `btr` (30 passed), `btr_eco` (31), `btr_150` (31)
and `btr_lp` (31), with every project check passed. Run 26, `signoff run
--release` of each level on that build, gave SIGNOFF PASS on all four
(31, 32, 32 and 32 passed), with `record` holding every figure to `runs/signoff.csv`.
Release 1.1 is commit 838c228 (runs 16 and 17, record
`runs/2026-12-24_release_1.1.rst`), and release 1.0 commit a30dd69 (runs
10 and 11, record `runs/2026-12-23_release_1.0.rst`). Releases are named by
commit.

New in release 1.2, since release 1.1:

* The power derivative `btr_lp`: `btr_eco`'s block, cycle for cycle at
  every port, with 215 clock gates where `btr_eco` has 11, in the released
  footprint and clock latency. It draws 37.79 mW on the workload against
  `btr_eco`'s 54.49 mW and the goal of 46.0 mW (plan, Section 13;
  integration notes, Section 12). The RTL is the frozen RTL with one patch
  a unit in `eco/btr_lp/`, which make applies to a copy.
* A lock-step check that simulates the released and the patched RTL side
  by side on every bench run and on random stimulus with resets at random
  cycles and compares every output in every cycle (`make check-lockstep`),
  with its bad input, a patch that drops a load.
* The power of a level by unit and class from sign-off's instance power
  (`make power-report`, `make power-report-lp`), with its bad inputs.
* A DRC run of the released layout filled with the kit's decap cells
  (run 19, `make decap-drc`): rule M1.b stays clean when the cells are
  placed as fill after routing, so `btr_lp` holds 7,053 of them. The
  released levels keep their fill.
* `make compare-build`, which compares the released levels of two builds,
  the GDS with the merge dates cleared.

What is open or was not run:

* Eight mutants of `btr_lp` survive the locked bench (four of 30 in all
  logic, four of 20 in control logic), within sign-off's bars; no test was
  added, since the bench is locked for this job. They are listed in the
  record of runs 21 to 24, Section 4.
* On run 20's layout of `btr_lp`, the project's clock check failed on skew
  (0.309 ns at slow against `btr_eco`'s 0.187 ns). On run 23's layout it
  passed (0.259 ns); the lane registers behind two gates in series keep
  the skew 0.07 ns above `btr_eco`'s.
* In `btr_lp`, `scan_en` is the test enable of every clock gate. With
  `scan_en` at 1 outside shift, a register whose hold multiplexer a gate
  replaced loads in every cycle, where `btr_eco` holds it. The
  specification holds `scan_en` at 0 in functional operation, as the
  lock-step check does.
* Sign-off's lock check applies only to a checkout that stands beside the
  lock. Runs 21 and 25 stood there; a clone elsewhere reports it as not
  applicable.
* The directed run `rewrite` is an extra run of the bench, because the
  bench holds twelve runs at most. Sign-off runs it in its mutants and
  coverage checks, and these do not count it at a release.
* A release of over 10,000 cells leaves out the kit's extra DRC rules.
  Run 25 ran all 862 rules on every level, clean; run 26 ran the deck
  without them.
* The rtl check rests 220 to 228 of 23,634 compare points of the peak unit's
  partial products on 20,000 random cycles (209 of 23,694 in `btr_lp`).
* The correlator and peak unit are larger than planned, so the block has
  46,298 cells after synthesis (46,945 in the grade) against the planned
  31,000 (plan, Section 2). The sign-off ceiling holds.
* Density rules were not checked, and the SRAM macros are black boxes for
  DRC and LVS.
* Sign-off's timing leaves out the reset clear arcs. The project's
  `scripts/sram_paths.tcl` times them into the SRAM pins on all four
  databases.
* In the `shift` views, `scan_en` and `scan_mode` are constant by case
  analysis, so no view times their switching, and the `shift` views are not
  compared with flat timing.
* No dynamic drop was analysed, with or without the decap cells.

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
check and the early sign-off. For the power derivative it runs the bench on
the patched RTL, the lock-step check with its bad input, the flow through
global placement with the floorplan, footprint and growth checks, the
equivalence check of the placed netlist and the early sign-off. For the
functional ECO it runs the patched bench on the patched RTL, the lock-step
check with its bad inputs, synthesis of the patched RTL with the
equivalence check of its netlist, the early sign-off of that netlist and
the bad inputs of its own checks. The ECO's layout needs `btr_eco`'s routed
database, which only `make signoff` builds. In a fresh clone of release 1.2
with an empty `HOME` CI took 22 minutes (record of release 1.2, Section 5).

Other targets:

| Target | Result |
|---|---|
| `make` | synthesis, layout to GDS and pictures in `build/` |
| `make signoff` | everything from a clean checkout, the ECO, the grade, the power derivative and the functional ECO included, then the whole sign-off of each level and the own checks |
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
| `make lp-final` | the patched RTL, synthesis and layout of `btr_lp` to GDS in `build/btr_lp/` |
| `make signoff-lp` | the derivative's views, sign-off, own checks, equivalence of its placed and final netlists, and hand-off views |
| `make lp-views`, `make lp-handoff` | the derivative's committed views in `views/btr_lp/`, and every view in `build/btr_lp/handoff/` |
| `make check-lockstep`, `make check-lockstep-fail` | released and patched RTL side by side on every bench run and random stimulus, and its bad input |
| `make power-report`, `make power-report-lp` | power by unit and class from the sign-off folder of `btr_eco` or `btr_lp` |
| `make fe-eco` | the patched RTL of `btr_fe`, its synthesis, the patch and the functional ECO of `btr_eco`'s database to GDS in `build/btr_fe/eco/` |
| `make signoff-fe` | the functional ECO's views, sign-off, own checks, equivalence of its final netlist, lock-step check and hand-off views |
| `make fe-views`, `make fe-handoff` | the functional ECO's committed views in `views/btr_fe/`, and every view with the chain description and the change and spare lists in `build/btr_fe/handoff/` |
| `make check-lockstep-fe`, `make check-lockstep-fe-fail` | released and `btr_fe` RTL side by side, `reg_rdata` allowed to differ only in the acknowledge of a read of 0x0E, and its bad inputs |
| `make own-checks-fe`, `make check-changes-fe` | the functional ECO's change count, chain description, scan shift, reset, hold, clocks against `btr_eco`, paths, footprint and banned cells |
| `make check-mutant-proofs-lp` | proofs that the listed surviving mutants of `btr_lp` change no output |
| `make check-clocks-lp`, `make own-checks-lp` | the derivative's clock report against `btr_eco`, and its own checks on the final database |
| `make decap-drc` | the kit's DRC on the released layout filled with decap cells in four ways (run 19) |
| `make compare-build REFERENCE_BUILD=DIR` | the released levels' netlists, DEFs and GDS against another build |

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
clean checkout, `make signoff` took 139 minutes in run 25 for the four
levels with `SIGNOFF_CORES` = 12, most of it in the four sign-off runs; the
layout of one level alone takes two to four minutes.

## Documents

| Document | Content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | specification: function, formats, pipeline, clocks, floorplan, kit update, speed grade, power derivative |
| [doc/interface.rst](doc/interface.rst) | ports, streams, register port, registers, collisions, resets |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the tests that cover them |
| [doc/integration.rst](doc/integration.rst) | hand-off views and notes for the chip |
| [runs/runs.rst](runs/runs.rst) | runs table and records |
