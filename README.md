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
of release 1.3 (commit 3e4f2c2): run 28, one `make signoff` from a clean
checkout of it that built and signed off all five levels, whose netlists,
DEFs and GDS of `btr`, `btr_eco`, `btr_150` and `btr_lp` are those of
release 1.2, compared by `make compare-build` (record
`runs/2026-12-25_release_1.3.rst`). Sign-off means the installed `signoff`
command. The other figures come from the project's own scripts, run in the
same call.

| Target | Specification | Frozen, `btr` | ECO, `btr_eco` | Grade, `btr_150` | Power derivative, `btr_lp` | Functional ECO, `btr_fe` | Measured by |
|---|---|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | sign-off |
| core_clk period, func | 8.70 ns; grade 6.666 ns | 8.70 ns | 8.70 ns | 6.666 ns | 8.70 ns | 8.70 ns | sign-off |
| core_clk setup, slow, 0.26 ns uncertainty, 5 % OCV | slack >= 0 | +1.628 ns | +1.558 ns | +0.371 ns | +1.689 ns | +0.684 ns | sign-off |
| Setup, every mode and corner | slack >= 0 | +0.374 ns (shift, slow) | +0.160 ns (shift, slow) | +0.371 ns (func, slow) | +1.689 ns (func, slow) | +0.158 ns (shift, slow) | sign-off |
| Hold, 50 ps uncertainty, fast | slack >= 0 | +0.042 ns | +0.094 ns | +0.066 ns | +0.054 ns | +0.094 ns | sign-off |
| Port budgets (3.5, 4.3, 3.9, 11 ns) | as specified | met | met | met | met | met | sign-off |
| Crossings and reset ports, bound | one core_clk period | 8.70 ns, met | 8.70 ns, met | 6.666 ns, met (shift +1.272 ns) | 8.70 ns, met | 8.70 ns, met | sign-off |
| Burst rate, sustained workload | <= 384 cycles a burst | 384 | 384 | 384 (390,600 bursts/s) | 384 | 384 | bench, `FIGURE burst_cycles` |
| Broadcast latency | <= 4 cycles | 4, asserted every cycle | 4 | 4 | 4 | 4 | RTL assertions in the bench |
| Ports cycle for cycle as `btr_eco` | `btr_lp`: every output, every cycle; `btr_fe`: all but `reg_rdata` in the acknowledge of a read of 0x0E | - | - | - | 34 of 34 runs equal, no difference allowed | 34 of 34 runs equal outside that allowance | `make check-lockstep`, `make check-lockstep-fe` |
| Power, workload, typical | `btr_lp`: <= 46.0 mW | 53.8 mW | 54.5 mW | 70.8 mW | 37.8 mW | 54.8 mW | sign-off |
| Mean core_clk insertion delay | `btr_lp`, `btr_fe`: within 0.1 ns of `btr_eco` | 2.111 / 0.890 ns (slow / fast) | 2.159 / 0.907 ns | 2.618 / 1.112 ns | 2.225 / 0.933 ns (+0.066 / +0.026) | 2.160 / 0.907 ns (+0.001 / 0.000) | sign-off `clocks` |
| Die area, frozen at RTL freeze | 3,153,100 to 3,153,300 um2 | 3,153,228 um2 | 3,153,228 um2 | 3,153,228 um2 | 3,153,228 um2 | 3,153,228 um2 | sign-off goal `die_area_um2` |
| Start utilization, at the floorplan | 52 % | 52.00 % (plan's definition) | unchanged outline | 52.43 %, held to its own figure | 50.66 %, held to its own figure | unchanged outline | `scripts/check_floorplan.tcl` |
| Utilization, at sign-off | - | 51.8 % (`utilisation_pct`) | 51.9 % | 52.7 % | 51.2 % | 52.3 % | sign-off |
| Footprint of release 1.0 | unchanged | - | unchanged | unchanged | unchanged | unchanged | sign-off `frozen`, `scripts/check_footprint.py` |
| Static IR drop per rail | <= 3 % | 0.064 % | 0.066 % | 0.104 % | 0.060 % | 0.066 % | sign-off |
| Hold buffers | < 8 % of cell area | 0.039 % | 0.180 % | 0.086 % | 0.247 % | 0.177 % | `scripts/hold_buffers.py` |
| Instances changed by the ECO | <= 12 %; `btr_fe`: <= 2 % of `btr_eco`'s 54,317 | - | 0.46 % (251 of 54,167: 150 added, 101 resized, 3 of them also moved) | - | - | 0.57 % (311 of 54,317 added, none removed, resized or moved) | `scripts/eco_changes.py`, `make check-changes-fe` |
| Spare cells | `btr_fe`: about 1 %, on a grid of about 250 um | - | - | - | - | 609 (1.12 %) in 29 clusters, 250 um grid | `make check-changes-fe` |
| Cells and clock tree of `btr_eco` | `btr_fe`: every released cell in place, released tree kept | - | - | - | - | kept, 5 new leaf buffers for the new flops | sign-off `frozen` |
| Banned cells | 0 after the kit update | 101 | 0 | 0 | 0 | 0 | `scripts/eco_changes.py`, `scripts/check_cells.py` |
| Macros, pins, outline after the ECO | unmoved | - | unmoved | unmoved | unmoved | unmoved | sign-off `frozen`, `scripts/eco_changes.py` |
| DRC, LVS | clean | clean | clean | clean | clean | clean | sign-off |
| Cells after synthesis | ceiling 93,000 | 46,298 | 46,298 | 46,945 | 40,937 | 46,939 | sign-off `size` |

## Status

**Release 1.3** (commit 3e4f2c2, runs 28 and 29, record
`runs/2026-12-25_release_1.3.rst`) is the latest release. It holds `btr`,
`btr_eco`, `btr_150`, `btr_lp` and the functional ECO `btr_fe`, all five
signed off. Run 28, one `make signoff` from a clean checkout of 3e4f2c2
beside the lock with an empty build folder and `HOME`, took 2 hours 55
minutes, exited 0 and gave SIGNOFF PASS on `btr` (30 passed), `btr_eco`
(31), `btr_150` (31), `btr_lp` (31) and `btr_fe` (31), with every project
check passed and `runs/signoff.csv` gaining the rows of `btr_fe`. `make
compare-build` found the netlists, DEFs and GDS of the four released levels
equal to release 1.2's. Run 29, `signoff run --release` of each level on
that build, gave SIGNOFF PASS on all five (`btr_fe` 32 passed, `btr` 31,
`btr_eco` 32, `btr_150` 32, `btr_lp` 32), with `record` holding every
figure to `runs/signoff.csv`. Release 1.2 is commit 2bcfeb7 (runs 25 and 26),
release 1.1 commit 838c228 (runs 16 and 17) and release 1.0 commit a30dd69
(runs 10 and 11). Releases are named by commit.

New in release 1.3, since release 1.2:

* The functional ECO `btr_fe`: `btr_eco` with the register `MISSES` at
  0x0E, four 8-bit counts of undetected bursts by carrier, taken into
  `btr_eco`'s routed database by a scripted ECO (plan, Section 14;
  integration notes, Section 13). The RTL change is a patch set in
  `eco/btr_fe/`, one patch a unit, and the bench change a patch set on a
  copy of the locked bench in the same folder. 311 instances were added and
  none of `btr_eco`'s removed, resized or moved, with 609 spare cells for a
  later change in metal. The mean core_clk insertion delay is within
  0.001 ns of `btr_eco`'s at slow and fast, and the views agree with flat
  timing within 37.1 ps.
* The lock-step check of `btr_fe` against the released RTL, which allows
  `reg_rdata` to differ only in the acknowledge of a read of 0x0E and fails
  on a wrong read at another address (`make check-lockstep-fe`).
* Own checks of the ECO: the change count by kind and unit with the spare
  cells apart, before routing and at sign-off, the chain description traced
  from the final netlist, scan shift through every chain, clocks against
  `btr_eco`, footprint and banned cells, each new one with its bad input;
  the six released mutant proofs on `btr_fe`'s RTL.
* An extra bench beside the locked one that catches one surviving mutant of
  `btr_lp`, and proofs that five more change no output
  (`make check-mutant-proofs-lp`).

What is open or was not run:

* Of the eight mutants of `btr_lp` that survive the locked bench, an extra
  bench catches one and `make check-mutant-proofs-lp` proves five. Two stay
  open, listed in `signoff/pending`: `u_uw.streaming` held (undecided
  induction) and the read enable of buffer 5 stuck at 1, for which neither
  a test nor a proof was found (record `runs/2026-12-25_lp_mutant_proofs.rst`).
  `make check-mutant-proofs-lp` therefore fails with 5 of 6, and `make
  signoff` does not run it. The extra bench does not count at a release.
* The worst `func` setup path of `btr_fe` runs from the resampler's
  descriptor register to a `MISSES` count across the block, +0.684 ns
  against `btr_eco`'s +1.558 ns.
* Sign-off's mutant draw on `btr_fe` took none of its mutants from the new
  logic. Thirteen hand mutants of it each failed the patched bench, and the
  six survivors, all in released logic, are proved on `btr_fe`'s RTL.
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
  lock. Runs 25 and 28 stood there; a clone elsewhere reports it as not
  applicable.
* The directed run `rewrite` is an extra run of the bench, because the
  bench holds twelve runs at most. Sign-off runs it in its mutants and
  coverage checks, and these do not count it at a release.
* A release of over 10,000 cells leaves out the kit's extra DRC rules.
  Run 28 ran all 862 rules on every level, clean; run 29 ran the deck
  without them.
* The rtl check rests 220 to 228 of 23,634 compare points of the peak unit's
  partial products on 20,000 random cycles (209 of 23,694 in `btr_lp`).
* The correlator and peak unit are larger than planned, so the block has
  46,298 cells after synthesis (46,945 in the grade) against the planned
  31,000 (plan, Section 2). The sign-off ceiling holds.
* Density rules were not checked, and the SRAM macros are black boxes for
  DRC and LVS.
* Sign-off's timing leaves out the reset clear arcs. The project's
  `scripts/sram_paths.tcl` times them into the SRAM pins on all five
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
database, which only `make signoff` builds. In a fresh clone of 2cc983a
with an empty `HOME`, at the lowest priority beside the release runs of
run 29, `.ci/run` passed 20 of 20 steps in 38 minutes; the steps of the
functional ECO took 3.5 minutes alone. A first run on 3e4f2c2 beside run
28 took 26 minutes and failed one step, the change count's bad input,
which read its log from the wrong folder when CI gave the check a folder
of its own (fixed in 3b735a1). On an idle machine release 1.2's CI took
22 minutes.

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
