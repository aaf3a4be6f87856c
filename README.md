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
results of run 10, release 1.0: one `make signoff` from a clean checkout of
commit a30dd69, which built and signed off both levels (record
`runs/2026-12-23_release_1.0.rst`). The RTL is the frozen RTL of commit
84eaf1f, and the netlist and layout are byte for byte those of runs 8 and 9.
Sign-off means the installed `signoff` command. The other figures come
from the project's own scripts, run in the same call.

| Target | Specification | Frozen, `btr` (run 10) | ECO, `btr_eco` (run 10) | Measured by |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | sign-off |
| core_clk setup, slow, 0.26 ns uncertainty, 5 % OCV | 8.70 ns, slack >= 0 | +1.628 ns | +1.558 ns | sign-off |
| Setup, every mode and corner | slack >= 0 | +0.374 ns (shift, slow) | +0.160 ns (shift, slow) | sign-off |
| Hold, 50 ps uncertainty, fast | slack >= 0 | +0.042 ns | +0.094 ns | sign-off |
| Port budgets (3.5, 4.3, 3.9, 11 ns) | as specified | met | met | sign-off |
| Burst rate, sustained workload | <= 384 cycles a burst | 384 | 384 | bench, `FIGURE burst_cycles` |
| Broadcast latency | <= 4 cycles | 4, asserted every cycle | 4 | RTL assertions in the bench |
| Die area, frozen at RTL freeze | 3,153,100 to 3,153,300 um2 | 3,153,228 um2 | 3,153,228 um2 | sign-off goal `die_area_um2` |
| Start utilization, at the floorplan | 52 % | 52.00 % (plan's definition), 49.4 % (`utilisation_pct`) | unchanged outline | `scripts/check_floorplan.tcl` (run 5) |
| Utilization, at sign-off | - | 51.8 % (`utilisation_pct`) | 51.9 % | sign-off |
| Static IR drop per rail | <= 3 % | 0.064 % | 0.066 % | sign-off |
| Hold buffers | < 8 % of cell area | 0.039 % | 0.180 % | `scripts/hold_buffers.py` |
| Instances changed by the ECO | <= 12 % | - | 0.46 % (251 of 54,167) | `scripts/eco_changes.py` |
| Banned cells after the ECO | 0 | 101 | 0 | `scripts/eco_changes.py` |
| Macros, pins, outline after the ECO | unmoved | - | unmoved | sign-off `frozen`, `scripts/eco_changes.py` |
| DRC, LVS | clean | clean | clean | sign-off |
| Cells after synthesis | ceiling 93,000 | 46,298 | 46,298 | sign-off `size` |
| Power, workload | - | 53.8 mW | 54.5 mW | sign-off |

## Status

**Release 1.0** is commit a30dd69 (tag `release-1.0`). From a clean
checkout of it, run 10, one call of `make signoff` with an empty build
folder, built the netlist, the layout to GDS, the hand-off views and the
kit-update ECO in 72 minutes, gave SIGNOFF PASS on `btr` (31 passed) and on
`btr_eco` (32 passed), and every project script passed: floorplan and scan
check, scan shift through all nine chains, four-state reset, hold-buffer
share, clock report, SRAM and reset-clear paths on both databases, ECO
changes and banned cells, the hand-off views and their check, the runs at
48 and 96 lanes, the mutant proofs, and each bad-input test. Run 11 then ran
`signoff run --release` on both levels on that build: SIGNOFF PASS on
`btr` and on `btr_eco`, nothing open. The record, with the closing report
lines of every run, is `runs/2026-12-23_release_1.0.rst`. The block is
flat, so no timing across levels exists to be run.

Runs 8 and 9 made the same call on commits def8c97 and ef1fc01, with the
same netlist and layout (record `runs/2026-12-23_clean_signoff.rst`).

Run 12 made the same call on commit 42fdc45, which adds the proofs of all
six surviving mutants after the release and changes nothing that synthesis
or the layout reads: SIGNOFF PASS on `btr` and on `btr_eco` with the
die-area goal passed, every project script passed, among them
`mutant_proof: PASS: 6 of 6`, in 90 minutes. Its recorded figures equal
those of `runs/signoff.csv`, and its setup and hold slacks those of the
table above (record `runs/2026-12-24_run12_signoff.rst`).

Closed since runs 6 and 7, in release 1.0:

* The bench runs at 48 and 96 lanes. `abandon` and `collide` now derive
  their timing from the lane count, and the `collide` failure at 48 lanes
  was the bench's model, not the design (record
  `runs/2026-12-23_lane_counts.rst`). `make check-lanes` passes 14 of 14.
* The hand-off views of both databases. The abstract leaves the keep-out
  free, the LEF and Liberty views and the ECO's change list are committed
  in `views/` and held to the rebuilt ones by sign-off, and
  `make check-handoff` reads the ECO views as the chip would.
* Two of the six surviving mutants, `u_peak.c_last` never reset and
  `u_regs.take_request` taken again while a request is held, are proved to
  change no output from reset on, the frozen RTL against the mutated RTL
  (`make check-mutant-proofs`, in `make signoff` and CI, with its
  bad-input test; record `runs/2026-12-23_mutant_proofs.rst`).

Closed after release 1.0:

* Three more surviving mutants are proved to change no output from reset
  on, by a taint proof of each mutant's proof model with lemmas proved by
  induction: `u_sched.result_done` cleared at once, and `u_corr.take_group`
  and `u_peak.a_leave` never reset (`make check-mutant-proofs`, with two
  more bad-input tests, on commit cd3cca8 in CI; record
  `runs/2026-12-24_mutant_taint_proofs.rst`). Five of the six survivors
  are now proved.
* The sixth, `u_uw.streaming` held, which keeps the reference stream
  running after its last symbol, is proved the same way, with lemmas that
  follow its taint through the reference chain of the 64 correlator lanes;
  for it the taint of a multiplexer is now exact. All six survivors are
  proved (`make check-mutant-proofs`: 6 of 6, on commit e1703c0 in CI,
  which passed in 11 min 57 s; record
  `runs/2026-12-24_streaming_held_proof.rst`). The open list and
  `make check-mutant-open` are gone.

What is open or was not run:

* The directed run `rewrite` is an extra run of the bench, because the
  bench holds twelve runs at most. Sign-off runs it in its mutants and
  coverage checks, and these do not count it at a release; run 11's
  figures (coverage 100 % of lines and 99.8 % of branches, mutants 93.3 %
  and 80 %) are those of the bench alone.
* A release of over 10,000 cells leaves out the kit's extra DRC rules.
  Run 10 ran them (862 rules, clean); run 11 ran the other 590.
* The rtl check rests 228 of 23,634 compare points of the peak unit's
  partial products on 20,000 random cycles.
* The correlator and peak unit are larger than planned, so the block has
  46,298 cells after synthesis against the planned 31,000 (plan, Section 2).
  The sign-off ceiling holds.
* Density rules were not checked, and the SRAM macros are black boxes for
  DRC and LVS.
* Sign-off's timing leaves out the reset clear arcs. The project's
  `scripts/sram_paths.tcl` times them into the SRAM pins on both databases.
* The Liberty views are for `func` mode only.

## Use

The test command, which CI runs:

    make ci

It runs the sign-off command's checks of the lock, design, bench, coverage
and mutants, the flow through global placement with the floorplan and scan
check, the equivalence check of the placed netlist against the RTL, the
early sign-off of the placed layout, the own checks' bad-input tests, and
the mutant proofs with their bad-input test.

Other targets:

| Target | Result |
|---|---|
| `make` | synthesis, layout to GDS and pictures in `build/` |
| `make signoff` | everything from a clean checkout, the ECO included, then the whole sign-off and the own checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of the frozen database in `build/handoff/`, after `make signoff` |
| `make eco` | the kit-update ECO on the frozen database |
| `make handoff-eco` | the same views of the ECO database in `build/eco/handoff/`, with the list of changed cells, after the ECO's sign-off |
| `make views` | copies the LEF, Liberty and change list of both databases into `views/` |
| `make check-handoff` | the ECO database's views read as the chip reads them |
| `make own-checks`, `make own-checks-eco` | scan shift, four-state reset, hold-buffer share, clock report and paths of each database |
| `make check-lanes` | short runs of the RTL at 48 and 96 lanes |
| `make check-paths` | SRAM pin, broadcast, readout and reset-clear path slack |
| `make check-mutant-proofs` | proofs that the listed surviving mutants change no output |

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
clean checkout, `make signoff` took 72 minutes in run 10 and 90 minutes in
run 12, with the six mutant proofs, most of it in the two sign-off runs;
the layout alone takes about two minutes.

## Documents

| Document | Content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | specification: function, formats, pipeline, clocks, floorplan, kit update |
| [doc/interface.rst](doc/interface.rst) | ports, streams, register port, registers, collisions, resets |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the tests that cover them |
| [doc/integration.rst](doc/integration.rst) | hand-off views and notes for the chip |
| [runs/runs.rst](runs/runs.rst) | runs table and records |
