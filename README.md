# Oujda-BTR

Oujda-BTR is the burst timing estimator of a satellite hub MF-TDMA receiver.
It captures the burst windows of up to four carriers into six SRAM buffers,
correlates each against its QPSK unique word in 64 parallel lanes, refines the
correlation peak to 1/64 sample and resamples the burst at symbol spacing for
the demodulators. The block is one flat level, `btr`, on IHP SG13G2 at
115 MHz, with nine SRAM macros and about 54,000 placed cells.

![Layout of btr](runs/btr_layout.png)

## Targets and results

The targets of the specification are listed below against the measured
results. Frozen figures come from run 6 (RTL of commit 84eaf1f, bench of
15af059, flow of 9a02563; record `runs/2026-12-23_frozen_signoff.rst`), ECO
figures from run 7 (ECO of commit 1619c75 on that database; record
`runs/2026-12-23_eco_signoff.rst`). Sign-off means the installed
`signoff` command; the other figures come from the project's own scripts.

| Target | Specification | Frozen (run 6) | ECO (run 7) | Measured by |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | sign-off |
| core_clk setup, slow, 0.26 ns uncertainty, 5 % OCV | 8.70 ns, slack >= 0 | +1.628 ns | +1.558 ns | sign-off |
| Setup, every mode and corner | slack >= 0 | +0.374 ns (shift, slow) | +0.160 ns (shift, slow) | sign-off |
| Hold, 50 ps uncertainty, fast | slack >= 0 | +0.042 ns | +0.094 ns | sign-off |
| Port budgets (3.5, 4.3, 3.9, 11 ns) | as specified | met | met | sign-off |
| Burst rate, sustained workload | <= 384 cycles a burst | 384 | 384 | bench, `FIGURE burst_cycles` |
| Broadcast latency | <= 4 cycles | 4, asserted every cycle | 4 | RTL assertions in the bench |
| Start utilization | 52 % | 52.00 % (plan), 49.4 % (`utilisation_pct`) | unchanged outline | `scripts/check_floorplan.tcl` |
| Static IR drop per rail | <= 3 % | 0.064 % | 0.066 % | sign-off |
| Hold buffers | < 8 % of cell area | 0.039 % | 0.180 % | `scripts/hold_buffers.py` |
| Instances changed by the ECO | <= 12 % | - | 0.46 % (251 of 54,167) | `scripts/eco_changes.py` |
| Banned cells after the ECO | 0 | 101 (projected 0.87 %) | 0 | `scripts/eco_changes.py`, `scripts/eco_projection.py` |
| Macros, pins, outline after the ECO | unmoved | - | unmoved | sign-off `frozen`, `scripts/eco_changes.py` |
| DRC, LVS | clean | clean | clean | sign-off |
| Cells after synthesis | ceiling 93,000 | 46,307 | 46,307 | sign-off `size` |
| Power, workload | - | 53.8 mW | 54.5 mW | sign-off |


## Status

The frozen database and the ECO database are both signed off: one whole
run of the sign-off command gave SIGNOFF PASS on `btr` (run 6) and on
`btr_eco` (run 7), and the project's own checks passed on the same
databases (scan shift through all nine chains, no unknown control output
after reset on RTL and netlist, hold-buffer share, clock advance, ECO
changes). The RTL was frozen at commit 84eaf1f, and the outline with it.
The block is flat, so no timing across levels exists to be run.

What is open or was not run:

* The correlator and peak unit are larger than planned, so the block has
  46,307 cells after synthesis against the planned 31,000 (plan, Section 2).
  The sign-off ceiling holds.
* Six mutants survive within the bars. Each was examined and none can change
  an output (record of run 6); that rests on reasoning and simulation, not
  on a proof.
* The rtl check rests 228 of 23,634 compare points of the peak unit's
  partial products on 20,000 random cycles.
* `make check-lanes` builds the RTL at 48 and 96 lanes and runs `lags`,
  `aligned`, `uwlen`, `epoch`, `abandon` and `workload`. Eleven of the
  twelve runs pass. `abandon` fails at 96 lanes, because STATUS still shows
  the correlator busy: a 96-lane pass of 112 cycles outlasts the bench's
  wait before it reads STATUS, which was set for 64 lanes. That failure stays
  in as a listed miss.
* The bench run `collide`, outside `check-lanes`, fails at 48 lanes in the
  resampler's samples of the last burst, and at 96 lanes reports its own
  stimulus as outside the specification. The 48-lane fault is not
  diagnosed; the 64-lane design does not show it.
* Density rules were not checked, and the SRAM macros are black boxes for
  DRC and LVS.
* Sign-off's timing leaves out the reset clear arcs; the project's
  `scripts/sram_paths.tcl` times them into the SRAM pins (+1.01 ns of hold).
* `make signoff` has run in its parts, not end to end from a clean
  checkout in one call.

## Use

The test command, which CI runs:

    make ci

It runs the sign-off command's checks of the lock, design, bench, coverage
and mutants, the flow through global placement with the floorplan and scan
check, the equivalence check of the placed netlist against the RTL, the
early sign-off of the placed layout, and the own checks' bad-input tests.

Other targets:

| Target | Result |
|---|---|
| `make` | synthesis, layout to GDS and pictures in `build/` |
| `make signoff` | everything from a clean checkout, the ECO included, then the whole sign-off and the own checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of the frozen database in `build/handoff/` |
| `make eco` | the kit-update ECO on the frozen database |
| `make handoff-eco` | the same views of the ECO database, with the list of changed cells |
| `make own-checks` | scan shift, four-state reset, hold-buffer share, clock report |
| `make check-lanes` | short runs of the RTL at 48 and 96 lanes |
| `make report-paths` | SRAM pin, broadcast, readout and reset-clear path slack |

## Tools

The project needs the installed sign-off command `signoff`, which is its
sign-off, and the synthesis, layout, simulation and equivalence programs
named in [tools/README.rst](tools/README.rst), with OpenROAD, Yosys,
Verilator and KLayout. `build/` is a work folder and is never committed.

## Documents

| Document | Content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | specification: function, formats, pipeline, clocks, floorplan, kit update |
| [doc/interface.rst](doc/interface.rst) | ports, streams, register port, registers, collisions, resets |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the tests that cover them |
| [doc/integration.rst](doc/integration.rst) | hand-off views and notes for the chip |
| [runs/runs.rst](runs/runs.rst) | runs table and records |
