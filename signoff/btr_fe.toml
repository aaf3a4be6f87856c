# ======================================================================
# btr_fe.toml : sign-off configuration of the functional ECO
# ======================================================================

include = "signoff/btr_fe.limits.toml"
design  = "designs/btr_fe.json"
patience = 3

[vars]
syn     = "build/btr_fe/syn"
fe      = "build/btr_fe/eco"
kit     = "build/btr_fe/kit"
handoff = "build/btr_fe/handoff"
base    = "build/eco"

# ----------------------------------------------------------------------
# Built views
# ----------------------------------------------------------------------
# The patched RTL synthesized on the updated kit is the reference of the
# equivalence check, since the ECO takes its cones from that netlist.
[files]
synth = "$syn/synth.v"
def   = "$fe/fe.def"
gds   = "$fe/btr.gds"

# ----------------------------------------------------------------------
# Extraction after the rule release
# ----------------------------------------------------------------------
# The kit's rules with 10 % more capacitance on Metal2 to Metal5, derived
# at run time by flow/eco_kit.py. Rules given here are taken as they stand,
# so the max and min files carry the corner spread themselves.
[[corner]]
name = "slow_1p08V_125C"
rcx  = "$kit/rcx_max.rules"

[[corner]]
name = "typ_1p20V_25C"
rcx  = "$kit/rcx_nom.rules"

[[corner]]
name = "fast_1p32V_m40C"
rcx  = "$kit/rcx_min.rules"

# ----------------------------------------------------------------------
# Frozen database
# ----------------------------------------------------------------------
# Macros and the change budget are held by scripts/eco_changes.py, since
# placement here would also refuse every resized cell that moved.
# Every cell of btr_eco keeps its place, and its clock tree keeps its cells,
# places and sinks. The exceptions are the new leaf buffers and the flops
# that hang on them, the new MISSES registers and their event flop, and the
# spare flops, whose clock pins are tied low.
[frozen]
start  = "$base/eco.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["fe_clock_leaf_*", "u_regs.misses*", "u_resamp.miss_event*", "spare_*"]
reason = "the functional ECO adds the MISSES register to the routed btr_eco database on leaf buffers of its own, and spare cells; ports, pins, outline, every released cell's place and the released clock tree stay"

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/btr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/btr_shift.sdc"]

# ----------------------------------------------------------------------
# Scan added by the flow
# ----------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------
# Crossings and asynchronous inputs
# ----------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "asynchronous resets from the chip, assertion and release synchronized in each domain"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["shift"]
reason = "scan_mode drives each domain's reset straight from its port during shift"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.cfg_request", "u_regs.core_ack"]
reason = "four-phase request and acknowledge of the register port, a two-flop synchronizer each way"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.core_rdata"]
to     = ["u_regs.reg_rdata"]
reason = "read data are held while the core acknowledge is high and taken when the synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.hold_addr", "u_regs.hold_wdata", "u_regs.hold_wr"]
reason = "address, data and direction are held while the request is high and used once the synchronized request is seen"

# ----------------------------------------------------------------------
# Directed bench run
# ----------------------------------------------------------------------
# The main bench holds its twelve runs, so the coefficient rewrite around
# the resampler's read and the two ingest cases, a window opening on the
# beat after an abandon and a superframe of one beat, run as further runs
# of the same bench.
[[extra_bench]]
top       = "btr_tb"
files     = ["build/btr_fe/tb/btr_model.sv", "build/btr_fe/tb/btr_env.sv", "build/btr_fe/tb/btr_tb.sv"]
inc       = ["build/btr_fe/tb"]
timescale = "1ns/1ps"
plusargs  = ["+test=rewrite +seed=13", "+test=abandon_free +seed=41", "+test=single_beat_frame +seed=42"]

# ----------------------------------------------------------------------
# Committed hand-off views
# ----------------------------------------------------------------------
# Written ahead of this run from the layout and the flow's own extraction
# with the rules of each corner, so they need nothing of the run itself.
[[rebuilt]]
committed = "views/btr_fe/btr.lef"
built     = "$handoff/btr.lef"

[[rebuilt]]
committed = "views/btr_fe/lib/*.lib"
built     = "$handoff/lib/*.lib"

[[rebuilt]]
committed = "views/btr_fe/fe_changes.txt"
built     = "$handoff/fe_changes.txt"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------
[power]
workload = "test=workload"
mode     = "func"
