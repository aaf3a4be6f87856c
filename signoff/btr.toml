# ======================================================================
# btr.toml : sign-off configuration of the frozen block
# ======================================================================

include = "signoff/btr.limits.toml"
design  = "design.json"
patience = 3

# ----------------------------------------------------------------------
# Built views
# ----------------------------------------------------------------------
[files]
synth = "build/syn/synth.v"
def   = "build/flow/final.def"
gds   = "build/flow/btr.gds"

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

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------
[power]
workload = "test=workload"
mode     = "func"
