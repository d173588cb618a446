# =============================================================================
# statistics_f512.toml : sign-off of the derivative's statistics
# =============================================================================
# Runs in the derivative's copy (make f512-project), where the design
# description, RTL and bench are the derivative's and build/ is build/f512
include = "signoff/statistics_f512.limits.toml"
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
# The constraints' budgets, chained between the levels as the plan derives.
# In shift every minimum is as in func, every input's maximum 2.0 ns or,
# where the top's own ports feed the pins, the flat arrival and margin, and
# scan_out's maximum follows the top's scan-out ports.
[[timing.port]]
name      = ["core_rst"]
modes     = ["func"]
input_ns  = [0.022, 0.5]

[[timing.port]]
name      = ["evt_*"]
modes     = ["func"]
input_ns  = [0.033, 0.32]

[[timing.port]]
name      = ["cnt_req_*"]
modes     = ["func"]
input_ns  = [0.015, 0.49]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.77]

[[timing.port]]
name      = ["scan_en"]
modes     = ["func"]
input_ns  = [0.0, 0.5]

[[timing.port]]
name      = ["cnt_rsp_*"]
modes     = ["func"]
output_ns  = [-0.025, 0.75]

[[timing.port]]
name      = ["stats_ready"]
modes     = ["func"]
output_ns  = [-0.02, 0.78]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns  = [-0.02, 0.63]

[[timing.port]]
name      = ["core_rst"]
modes     = ["shift"]
input_ns  = [0.022, 2.0]

[[timing.port]]
name      = ["evt_*"]
modes     = ["shift"]
input_ns  = [0.033, 2.0]

[[timing.port]]
name      = ["cnt_req_*"]
modes     = ["shift"]
input_ns  = [0.015, 2.0]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["shift"]
input_ns  = [0.0, 2.28]

[[timing.port]]
name      = ["scan_en"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]

[[timing.port]]
name      = ["cnt_rsp_*"]
modes     = ["shift"]
output_ns  = [-0.025, 2.0]

[[timing.port]]
name      = ["stats_ready"]
modes     = ["shift"]
output_ns  = [-0.02, 2.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns  = [-0.02, 2.5]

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
