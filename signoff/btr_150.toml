# ======================================================================
# btr_150.toml : sign-off configuration of the 150 MHz speed grade
# ======================================================================

include = "signoff/btr_150.limits.toml"
design  = "designs/btr_150.json"
patience = 3

[vars]
syn     = "build/btr_150/syn"
flow    = "build/btr_150/flow"
kit     = "build/btr_150/kit"
handoff = "build/btr_150/handoff"
release = "build/flow"

# ----------------------------------------------------------------------
# Built views
# ----------------------------------------------------------------------
[files]
synth = "$syn/synth.v"
def   = "$flow/final.def"
gds   = "$flow/btr.gds"

# ----------------------------------------------------------------------
# Extraction on the updated kit
# ----------------------------------------------------------------------
# The grade is built after the rule release, so it is extracted with the
# kit's rules and 10 % more capacitance on Metal2 to Metal5, derived at run
# time by flow/eco_kit.py. Rules given here are taken as they stand, so the
# max and min files carry the corner spread themselves.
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
# Released footprint
# ----------------------------------------------------------------------
# A drop-in for the chip: against release 1.0's layout, rebuilt by the
# same make, the ports, pin shapes, pin order and outline must not change.
[frozen]
start  = "$release/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the speed grade replaces the released block in the same chip floorplan, so its ports, pins and outline are those of release 1.0"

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
vars = { BTR_LEVEL = "btr_150" }

[[mode]]
name = "shift"
sdc  = ["constraints/btr_shift.sdc"]
vars = { BTR_LEVEL = "btr_150" }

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
committed = "views/btr_150/btr.lef"
built     = "$handoff/btr.lef"

[[rebuilt]]
committed = "views/btr_150/lib/*.lib"
built     = "$handoff/lib/*.lib"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------
[power]
workload = "test=workload"
mode     = "func"
