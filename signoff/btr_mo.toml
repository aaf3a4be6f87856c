# ======================================================================
# btr_mo.toml : sign-off configuration of the metal-only ECO
# ======================================================================

include = "signoff/btr_mo.limits.toml"
design  = "designs/btr_mo.json"
patience = 3

[vars]
syn     = "build/btr_mo/syn"
mo      = "build/btr_mo/eco"
kit     = "build/btr_mo/kit"
handoff = "build/btr_mo/handoff"
base    = "build/btr_fe/eco"

# ----------------------------------------------------------------------
# Built views
# ----------------------------------------------------------------------
# The patched RTL synthesized on the updated kit is the reference of the
# equivalence check, since the ECO maps its two terms from that netlist.
[files]
synth = "$syn/synth.v"
def   = "$mo/mo.def"
gds   = "$mo/btr.gds"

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
# Every cell of btr_fe, fill and decap included, keeps its master, place
# and orientation, so only the signal wires and vias on Metal1 to Metal5
# change. The grid's TopMetal1 straps and their vias to Metal5 stay too.
[frozen]
start  = "$base/fe.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]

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
files     = ["build/btr_mo/tb/btr_model.sv", "build/btr_mo/tb/btr_env.sv", "build/btr_mo/tb/btr_tb.sv"]
inc       = ["build/btr_mo/tb"]
timescale = "1ns/1ps"
plusargs  = ["+test=rewrite +seed=13", "+test=abandon_free +seed=41", "+test=single_beat_frame +seed=42"]

# ----------------------------------------------------------------------
# Committed hand-off views
# ----------------------------------------------------------------------
# Written ahead of this run from the layout and the flow's own extraction
# with the rules of each corner, so they need nothing of the run itself.
[[rebuilt]]
committed = "views/btr_mo/btr.lef"
built     = "$handoff/btr.lef"

[[rebuilt]]
committed = "views/btr_mo/lib/*.lib"
built     = "$handoff/lib/*.lib"

[[rebuilt]]
committed = "views/btr_mo/mo_changes.txt"
built     = "$handoff/mo_changes.txt"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------
[power]
workload = "test=workload"
mode     = "func"
