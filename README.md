# Oujda-BTR

Oujda-BTR is the burst timing estimator of a satellite hub MF-TDMA receiver.
It captures the burst windows of up to four carriers into six SRAM buffers,
correlates each against its QPSK unique word in 64 parallel lanes, refines the
correlation peak to 1/64 sample and resamples the burst at symbol spacing for
the demodulators. The block is one flat level on IHP SG13G2 with nine SRAM
macros and about 55,000 placed cells, in six databases: `btr` at 115 MHz,
`btr_eco` (the same block after the kit update), `btr_150`, a 150 MHz
speed grade, `btr_lp`, a power derivative of `btr_eco` with clock gating,
`btr_fe`, a functional ECO of `btr_eco`'s routed database that adds the
register `MISSES`, and `btr_mo`, a metal-only ECO of `btr_fe` on its spare
cells, in which `BURSTS` counts detected bursts only and `REV` reads 1.
The grade and the derivative are built on the updated kit in the footprint
of release 1.0.

![Layout of btr](runs/btr_layout.png)

## Targets and results

The main targets of the specification are listed below against the
measured results of the layouts of the mended ingest RTL (Status below).
They come from run 39, one `make signoff` from a clean checkout of commit
18993f0 that built and signed off all six levels with every project check
passing (record `runs/2026-12-26_clean_signoff.rst`). Sign-off means the
installed `signoff` command; the other figures come from the project's own
scripts, run in the same call. [runs/results.rst](runs/results.rst) holds every target.

| Target | Specification | Frozen, `btr` | ECO, `btr_eco` | Grade, `btr_150` | Power derivative, `btr_lp` | Functional ECO, `btr_fe` | Metal-only ECO, `btr_mo` | Measured by |
|---|---|---|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | sign-off |
| core_clk period, func | 8.70 ns; grade 6.666 ns | 8.70 ns | 8.70 ns | 6.666 ns | 8.70 ns | 8.70 ns | 8.70 ns | sign-off |
| core_clk setup, slow, 0.26 ns uncertainty, 5 % OCV | slack >= 0 | +1.896 ns | +1.855 ns | +0.378 ns | +1.930 ns | +1.568 ns | +1.564 ns | sign-off |
| Setup, every mode and corner | slack >= 0 | +1.896 ns (func, slow) | +1.855 ns (func, slow) | +0.378 ns (func, slow) | +1.930 ns (func, slow) | +0.843 ns (shift, slow) | +0.845 ns (shift, slow) | sign-off |
| Hold, 50 ps uncertainty, fast | slack >= 0 | +0.057 ns | +0.091 ns | +0.032 ns | +0.062 ns | +0.091 ns | +0.091 ns | sign-off |
| Port budgets (3.5, 4.3, 3.9, 11 ns) | as specified | met | met | met | met | met | met | sign-off |
| Burst rate, sustained workload | <= 384 cycles a burst | 384 | 384 | 384 (390,600 bursts/s) | 384 | 384 | 384 | bench, `FIGURE burst_cycles` |
| Ingest cases `abandon_free`, `single_beat_frame` | pass; fail with each fault put back | pass | pass | pass | pass | pass | pass | sign-off bench runs, `make check-ingest-cases` and its bad inputs |
| Power, workload, typical | `btr_lp`: <= 46.0 mW | 54.5 mW | 55.2 mW | 71.2 mW | 38.5 mW | 55.5 mW | 55.4 mW | sign-off |
| Static IR drop per rail | <= 3 % | 0.060 % | 0.063 % | 0.085 % | 0.049 % | 0.063 % | 0.063 % | sign-off |
| Die area, frozen at RTL freeze | 3,153,100 to 3,153,300 um2 | 3,153,228 um2 | 3,153,228 um2 | 3,153,228 um2 | 3,153,228 um2 | 3,153,228 um2 | 3,153,228 um2 | sign-off goal `die_area_um2` |
| Signal pins | release 1.0's places | 203 of 203 equal | equal | equal | equal | equal | equal | sign-off `frozen`, own footprint check |
| DRC, LVS | clean | clean | clean | clean | clean | clean | clean | sign-off |
| Cells changed against the base | `btr_eco` <= 12 %, `btr_fe` <= 2 %, `btr_mo` none | - | 169 of 54,183 | - | - | 309 of 54,279 added | 0 (no cell added, removed, resized or moved) | sign-off `frozen`, own change count |
| Spares used, nets changed | `btr_mo`: spare cells only | - | - | - | - | 609 spares placed | 7 of 464 spare logic cells, 21 nets (24 rerouted by sign-off's count) | `mo_spares_used.txt`, sign-off `frozen` |
| Mask layers changed | `btr_mo`: metal only | - | - | - | - | - | Metal1 to Metal5, Via1 to Via4 | `scripts/mask_layers.py` |
| Worst slack through the change | slack >= 0 | - | - | - | - | - | +1.595 ns (flow), worst `func` path +1.564 ns against `btr_fe`'s +1.568 ns | `mo_paths.txt`, sign-off |
| Mean core_clk insertion delay, slow / fast | `btr_lp`, `btr_fe`, `btr_mo`: within 0.1 ns of the base | - | - | - | +0.026 / +0.025 ns | +0.002 / +0.001 ns | 2.248 / 0.946 ns, equal to `btr_fe`'s | `make check-clocks-*` |

## Status

Release 1.5, commit 18993f0, is the latest release (record
`runs/2026-12-26_release_1.5.rst`). Since release 1.4 commit 278b08f
mended two faults of the ingest unit that every level carried: a window
opening on the beat after an abandon could not take the abandoned buffer,
and a superframe of one beat left its tracker running. Every level was
laid out again with release 1.0's pins, outline and keep-out: `btr`,
`btr_150` and `btr_lp` by new runs, and the three ECOs by their scripts on
the new bases. Run 39, from a clean checkout, rebuilt the layouts of the
work build byte for byte and ended with exit code 0, and run 40 passed
sign-off's release bars (`signoff run --release`) on all six levels of
that build. Later commits change CI, which now runs in three lanes, and
project checks only: the lock-step checks and the SRAM enable check of
`btr_lp` also run the two ingest cases (release 1.5's record, Section 4).
`flow/pins.tcl`, which placed the pins of release 1.0, is no longer sourced. It stays in the tree and runs
at commit b9ddbfd.

What stays open is listed below.

* The lock-step checks with the two ingest cases ran on the work build and in CI, and the SRAM enable check of `btr_lp` with them on the work build; neither has run in a whole `make signoff` (measured results, 4.2).
* Sign-off's mutant draws on `btr_fe` and `btr_mo` took none from the new logic; hand mutants and proofs stand in (measured results, 4.1).
* `btr_lp` differs from `btr_eco` with `scan_en` at 1 outside shift (measured results, 4.1).
* Synthesis gives 46,172 cells against 31,000 planned (measured results, 4.1).
* The lock check applies only beside the lock (measured results, 4.2).
* Density, SRAM internals, dynamic drop, some arcs and compare points are unchecked (measured results, 4.2).

## Use

The test command, which CI runs, is

    make ci

`make signoff` rebuilds and signs off every level from a clean checkout,
own checks included. [doc/targets.rst](doc/targets.rst) lists the targets.
The layout pictures of the other levels are in `runs/`, with the change
map of `btr_mo` (`runs/btr_mo_change.png`).

## Tools

The project's sign-off is the installed command `signoff`. Synthesis,
layout, simulation and the equivalence check run on the programs named in
[tools/README.rst](tools/README.rst), with OpenROAD, Yosys, Verilator and
KLayout. `build/` is a work folder and is never committed.

The environment must give `PDK_ROOT` (the folder that holds `ihp-sg13g2`),
`FLOW_HOME` (OpenROAD-flow-scripts' `flow` folder, for the platform's
technology LEF and layer map) and `signoff` on the PATH, and KLayout's
Python module for `make check-handoff`. The flow runs on `FLOW_THREADS` = 8
threads and sign-off on `SIGNOFF_CORES` = 6.

## Documents

| Document | Content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | specification of the block and its levels |
| [doc/interface.rst](doc/interface.rst) | ports, protocols and registers |
| [doc/design_review.rst](doc/design_review.rst) | review findings and their tests |
| [doc/integration.rst](doc/integration.rst) | hand-off views and notes for the chip |
| [doc/targets.rst](doc/targets.rst) | make targets and the test command |
| [runs/results.rst](runs/results.rst) | results of release 1.3 and open items |
| [runs/releases.rst](runs/releases.rst) | releases, CI runs and run times |
| [runs/runs.rst](runs/runs.rst) | runs table and records |
