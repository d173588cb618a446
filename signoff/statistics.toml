# =============================================================================
# statistics.toml : sign-off configuration of statistics
# =============================================================================
include = "signoff/statistics.limits.toml"
design = "designs/statistics.json"

[files]
synth = "build/statistics/synth/statistics.v"
def   = "build/statistics/final/statistics.def"
gds   = "build/statistics/final/statistics.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/statistics.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/statistics.sdc"]
vars = { MODE = "shift" }

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Functional outputs hold for 20 ps after the clock, and inputs count on it
[[timing.port]]
name      = ["core_rst", "evt_*", "cnt_req_*"]
modes     = ["func"]
input_ns  = [0.02, 0.50]

[[timing.port]]
name      = ["scan_in*", "scan_en"]
modes     = ["func"]
input_ns  = [0.0, 0.50]

[[timing.port]]
name      = ["cnt_rsp_*", "stats_ready"]
modes     = ["func"]
output_ns = [-0.02, 0.55]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name      = ["core_rst", "evt_*", "cnt_req_*"]
modes     = ["shift"]
input_ns  = [0.02, 2.0]

[[timing.port]]
name      = ["cnt_rsp_*", "stats_ready"]
modes     = ["shift"]
output_ns = [-0.02, 2.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = ["*"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"

# The lane pairs' memories, for the top's bench that tests statistics in place
[[macro]]
name  = "fakeram7_256x34"

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"
