# ======================================================================
# btr_eco.toml : sign-off configuration of the kit-update ECO
# ======================================================================

include = "signoff/btr_eco.limits.toml"
design  = "design.json"
patience = 3

[vars]
syn     = "build/syn"
flow    = "build/flow"
eco     = "build/eco"
kit     = "build/eco/kit"
handoff = "build/eco/handoff"

# ----------------------------------------------------------------------
# Built views
# ----------------------------------------------------------------------
# The ECO changes sizes and buffers only, so the synthesized netlist of
# the frozen design stays the reference.
[files]
synth = "$syn/synth.v"
def   = "$eco/eco.def"
gds   = "$eco/btr.gds"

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
[frozen]
start  = "$flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "logic"]
reason = "the kit update replaces banned cells and repairs timing on the signed-off layout; ports, pins and outline stay, and logic changes only by sizes and buffers"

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
# the resampler's read runs as a further run of the same bench.
[[extra_bench]]
top       = "btr_tb"
files     = ["tb/btr_model.sv", "tb/btr_env.sv", "tb/btr_tb.sv"]
inc       = ["tests/cases"]
timescale = "1ns/1ps"
plusargs  = ["+test=rewrite +seed=13"]

# Ingest cases beyond the locked bench, on a copy of it patched by make:
# a window opening on the beat after an abandon takes the abandoned
# buffer, and a superframe of one beat stops its tracker.
[[extra_bench]]
top       = "btr_tb"
files     = ["build/ingest/tb/btr_model.sv", "build/ingest/tb/btr_env.sv", "build/ingest/tb/btr_tb.sv"]
inc       = ["build/ingest/tb"]
timescale = "1ns/1ps"
plusargs  = ["+test=abandon_free +seed=41", "+test=single_beat_frame +seed=42"]

# ----------------------------------------------------------------------
# Committed hand-off views
# ----------------------------------------------------------------------
# Written ahead of this run from the layout and the flow's own extraction
# with the rules of each corner, so they need nothing of the run itself.
[[rebuilt]]
committed = "views/btr_eco/btr.lef"
built     = "$handoff/btr.lef"

[[rebuilt]]
committed = "views/btr_eco/lib/*.lib"
built     = "$handoff/lib/*.lib"

[[rebuilt]]
committed = "views/btr_eco/eco_changes.txt"
built     = "$handoff/eco_changes.txt"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------
[power]
workload = "test=workload"
mode     = "func"
