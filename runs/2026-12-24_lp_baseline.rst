.. ======================================================================
.. 2026-12-24_lp_baseline.rst : power of btr_eco by unit, phase and gate
.. ======================================================================

=====================================================
Power baseline of btr_eco for the power derivative
=====================================================

The released level ``btr_eco`` draws 54.49 mW on the workload, and the
power derivative ``btr_lp`` may draw at most 46.0 mW, 8.5 mW (15.6 %)
less. Flip-flops and the clock network take 44.8 mW of the total. Most
of it is spent on clock edges of registers that do not change: the
always-clocked units keep running through the table loading, which is
29 % of the workload, and 1,148 of their flops load in under 5 % of the
cycles. The RTL and the layout measured here are those of release 1.1
(commit 838c228).

1 Source of the figures
=======================

The power comes from a reference build of release 1.1 from a clean
checkout of 838c228 (``make final`` and ``make eco``), on which
sign-off's power check was run for ``btr_eco`` alone
(``signoff run signoff/btr_eco.toml --only power``). The check ran the
workload (``+test=workload``, seed 1) on the ECO netlist at 8.70 ns,
annotated 100 % of 192,831 pins and timed the power at
``typ_1p20V_25C`` in mode ``func``. Its activity comes from a run
without cell delays, so glitch power is not counted. The report gives
the figures below.

====================  ==============================
Figure                Value
====================  ==============================
Total                 54.494 mW
Sequential            30.065 mW
Clock network         14.776 mW
Combinational         7.221 mW
SRAM                  2.433 mW
Internal              41.362 mW
Switching             13.119 mW
Leakage               0.014 mW
Workload              325.13 us, 37,371 core cycles
====================  ==============================

``scripts/power_units.py`` reads sign-off's instance table
(``power/instances.tsv``), its class of each instance
(``power/clocks.log``) and the ECO netlist, and refuses a line of any of
them that it cannot read. The sum of the table's instances matches every
class of the report to 0.0000 %. The 93,456 fill cells of the table are
not in the netlist, and draw no power.

2 Power by unit
===============

Registers, clock gates and SRAMs keep their unit's instance name in the
flat netlist (``u_corr.g_group[3].u_gate.u_cell``) and take that unit.
Every other cell is assigned through the netlist by these rules.

* A clock buffer takes the unit of the registers, gates and SRAMs that its
  subtree drives. One that drives several units is clock trunk.
* A logic, repair or hold cell takes the unit of the registers that its
  output reaches through logic. Where that reaches none, it takes the unit
  of the registers that drive it. Where either set holds several units, it
  is shared.
* A cell between ports alone, reaching no register either way, is listed
  as ports.

The power of each unit by class is listed below, in mW.

===================  ==========  ======  =============  =====  ======  ======  ======
Unit                 Sequential  Clock   Combinational  SRAM   Total   Share   Cells
===================  ==========  ======  =============  =====  ======  ======  ======
``u_corr``           12.256      4.882   3.919          0      21.058  38.6 %  22,615
``u_resamp``         4.375       1.410   1.087          0.001  6.872   12.6 %  9,531
``u_bufbank``        2.334       0.663   1.087          2.429  6.513   12.0 %  2,114
``u_peak``           3.799       1.856   0.505          0      6.160   11.3 %  9,155
``u_ingest``         2.626       0.608   0.297          0.001  3.531   6.5 %   3,346
``u_sched``          2.238       0.547   0.067          0      2.852   5.2 %   2,648
``u_uw``             1.345       0.453   0.033          0.001  1.832   3.4 %   1,612
``u_regs``           1.077       0.321   0.024          0      1.423   2.6 %   1,544
reset synchronizers  0.014       0       0              0      0.014   0.0 %   4
clock trunk          0           4.037   0              0      4.037   7.4 %   211
shared               0           0       0.203          0      0.203   0.4 %   1,513
ports                0           0       0.000          0      0.000   0.0 %   24
total                30.065      14.776  7.221          2.433  54.494  100 %   54,317
===================  ==========  ======  =============  =====  ======  ======  ======

The 7,361 flip-flops take 30.1 mW, 4.1 uW a flop on average.
A flop that is clocked in every cycle and almost never loads costs
3.5 to 3.7 uW (``u_uw.current_word``, 128 flops, load duty 0.17 %, 3.50 uW;
``u_sched.info_store``, 240 flops, 0.03 %, 3.68 uW), so the clock edge
itself, not the data, is most of a flop's power. The clock network adds
14.8 mW, of which 4.0 mW is the trunk above the units.

The report also splits flops and clock cells by the clock that reaches
them, the released gate or the clock port. Those on ``core_clk`` without
a gate are listed below, in mW.

===================  =====  ==========  ================
Unit                 Flops  Flop power  Leaf clock power
===================  =====  ==========  ================
``u_ingest``         438    2.620       0.605
``u_bufbank``        372    2.334       0.663
``u_sched``          532    2.238       0.547
``u_resamp``         297    1.416       0.531
``u_uw``             350    1.345       0.453
``u_regs``           206    0.932       0.209
``u_corr``           77     0.461       0.168
``u_peak``           6      0.036       0.005
reset synchronizers  2      0.010       0
total                2,280  11.392      3.181
===================  =====  ==========  ================

Of these 2,280 flops, 1,469 sit behind a hold multiplexer. For 1,148 of
them, in 40 register groups, the multiplexer's select shows a load in
under 5 % of the cycles; they hold 4.73 mW (``u_sched`` 1.75, ``u_uw``
1.08, ``u_resamp`` 0.75, ``u_regs`` 0.61, ``u_ingest`` 0.49). The load
duty is read from the select pin's activity for 2,067 of the design's
2,968 such flops, and is left blank where the multiplexer is not found.
The 811 flops that load in every cycle hold 5.18 mW, the largest being
``u_bufbank.capture`` (192 flops, 0.94 mW) and the beat registers of
``u_ingest``. The largest groups overall are listed below.

::

   group                                         clock                             flops  enabled     mW  uW/flop    load
   u_corr.g_group[*].g_lane[*].u_lane.acc_re     u_corr.g_group[*].u_gate.u_cell    1088        0  4.270     3.93
   u_corr.g_group[*].g_lane[*].u_lane.acc_im     u_corr.g_group[*].u_gate.u_cell    1088        0  4.232     3.89
   u_bufbank.capture                             core_clk                            192        0  0.939     4.89
   u_sched.info_store                            core_clk                            240      240  0.884     3.68  0.0003
   u_resamp.taps[*]                              u_resamp.u_gate.u_cell              128      128  0.667     5.21  0.4244
   u_uw.next_word                                core_clk                            128      128  0.448     3.50  0.0017
   u_uw.current_word                             core_clk                            128      128  0.448     3.50  0.0017
   u_sched.wait_entry                            core_clk                             88       88  0.438     4.98  0.0000

3 Workload phases
=================

The workload was simulated on the released RTL with the locked bench
inside ``tb/btr_phases_tb.sv``, which counts every core cycle once, in
the first of the phases below that holds. Table loading runs from the end
of the core reset until ``CTRL.ENABLE`` is first set. Correlation is a
pass or readout of the scheduler, resampling is the resampler busy,
window capture is any tracker with its window open, and a register
transfer is ``reg_req`` or ``reg_ack`` high. The held count takes every
cycle in which a phase holds, whatever else does. The run is the same as
sign-off's, 37,371 cycles with ``BENCH PASS``.

=====================  =========  =======  ===========  =======
Phase                  Exclusive  Share    Held         Share
=====================  =========  =======  ===========  =======
reset                  26         0.07 %   26           0.07 %
table loading          10,877     29.11 %  10,877       29.11 %
correlation            24,584     65.78 %  24,584       65.78 %
resampling             271        0.73 %   16,537       44.25 %
window capture         1,321      3.53 %   25,503       68.24 %
register transfer      88         0.24 %   10,555       28.24 %
waiting                204        0.55 %   204          0.55 %
=====================  =========  =======  ===========  =======

Table loading is 472 register transfers with 200 table accesses, and a
transfer is open in 8,986 of its 10,877 cycles. Once the block is
enabled, correlation runs in 92.9 % of the cycles. It overlaps window
capture in 64.7 % and resampling in 43.5 % of the run, so the enabled
part has almost no idle cycle. The block is idle in 29.7 % of the run,
nearly all of it table loading.

4 Duty of the clock gates
=========================

Each ``btr_clock_gate`` of the released RTL is listed below with the share
of core cycles in which it passes the clock edge, from the RTL run of
Section 3 and from sign-off's gate-level activity (GCLK toggles over CLK
toggles). The two agree to the last digit shown. The last column is the
share over the 26,468 cycles after the block is first enabled.

==================================  ========  ==========  ========  =======
Gate                                RTL       Gate level  Gate uW   Enabled
==================================  ========  ==========  ========  =======
``u_corr.g_group[0..7].u_gate``     65.78 %   65.78 %     4.8-5.7   92.88 %
``u_peak.u_gate``                   65.82 %   65.82 %     4.97      92.93 %
``u_resamp.u_gate``                 44.25 %   44.25 %     3.91      62.48 %
``u_ingest.u_gate``                 0.39 %    0.39 %      1.74      0.54 %
==================================  ========  ==========  ========  =======

The eight group gates open together on the workload, because every window
has 128 lags and each pass uses all 64 lanes. The ingest gate, on the
entry fields, opens in 144 cycles and leaves its 248 flops at 7 uW.

5 Order of the measures
=======================

The estimates below take 3.5 uW for a flop clocked in a cycle and
nothing for one that is not, and scale the leaf clock buffers with the
flops they drive. They are bounds for planning, not results, and each
measure has to be taken through layout and sign-off.

==========================================  ================================  ============
Measure                                     Basis                             Estimate
==========================================  ================================  ============
Idle gating of the ungated units outside    29.7 % of cycles x (2,072 flops   3.0 mW
``u_regs`` in table loading and waiting     x 3.5 uW + 2.97 mW leaf clock)
Rare-load register groups on ``core_clk``   1,148 flops x 3.5 uW, and 50 %    4.0 to 5.6
                                            of the leaf clock                 mW alone,
                                                                              2.8 to 3.9
                                                                              after idle
                                                                              gating
Correlator lanes clocked on a reference     2,176 accumulator flops lose      1.7 to 3.3
term (``ref_valid`` high in 43.8 % of the   22.0 % of cycles, with up to a    mW
cycles, the group gates in 65.8 %)          third of the lanes' clock
Rare-load groups behind the peak and        985 flops, 1.72 mW, load duty     up to 1.5 mW
resampler gates                             under 5 %
==========================================  ================================  ============

Idle gating comes first. It is the only measure that reaches the 811
flops that load in every cycle and the leaf buffers of the ungated units,
and it needs one registered enable a unit (tracker, scheduler, prefetch or
resampler busy, or a table access), which resets to the released
always-on condition without any port input. Its gate is the root that the
group gates of each unit sit behind. Nearly all of its saving falls in
table loading, so it depends on the workload's 29 % of loading, and it
must leave the table write paths of ``u_ingest``, ``u_uw`` and
``u_resamp`` clocked on an access.

The rare-load register groups follow: ``u_sched.info_store`` and
``wait_entry``, the unique-word registers of ``u_uw``, the coefficient
registers of ``u_resamp`` and the configuration registers of
``u_regs``. They save in every enabled cycle, and their hold
multiplexers go. Idle gating and group gating together come to about
6 to 7 mW, short of the 8.5 mW needed, so the correlator lanes are the
third measure. Their accumulators are the largest group of the block, at
8.5 mW, and a third of the cycles in which their group gate is open
bring no reference term. The groups inside the peak unit and the
resampler close the margin. The clock trunk (4.0 mW) is left as it is,
because it runs to the unit gates whatever is gated below it, and so are
the correlator's adders, which switch only with data.

6 Commands and checks
=====================

The tables come from the targets of ``scripts/power.mk``, run in the
checkout of the current tree with the reference build's sign-off folder
and netlist::

   make power-report POWER_SIGNOFF=SIGNOFF_DIR POWER_NETLIST=BUILD/eco/eco.v
   make gate-duty POWER_SIGNOFF=SIGNOFF_DIR
   make workload-phases
   make power-report-fail power-report-copy-fail gate-duty-fail workload-phases-fail

The report's last line was ``power_units: PASS: every class within 0.1%
of sign-off, 54317 netlist instances and 93456 fill cells match the power
table``. The bad inputs were rejected as they must be: the small case of
``tests/cases/power_broken`` for its line with spaces for tabs, the
instance missing from its table and its figures, a copy of the level's own
table with one figure garbled and one gate dropped, an activity file with
a line cut short and a gate without clock activity, and the workload cut
short by its watchdog.

Some things were left unchecked. The phase counts come from the RTL, not
the netlist, although the gate duties of both agree. The load duty of 901
load-enabled flops is unknown, because their hold multiplexer was not
recognized. Sign-off leaves glitch power out. The savings of Section 5
are estimates from one activity file, without a layout.
