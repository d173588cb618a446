# =============================================================================
# lane_pair_f512.toml : sign-off of the derivative's lane pair
# =============================================================================
# Runs in the derivative's copy (make f512-project), where the design
# description, RTL and bench are the derivative's and build/ is build/f512
include = "signoff/lane_pair_f512.limits.toml"
design = "designs/lane_pair.json"

[files]
synth = "build/lane_pair/synth/lane_pair.v"
def   = "build/lane_pair/final/lane_pair.def"
gds   = "build/lane_pair/final/lane_pair.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/lane_pair.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/lane_pair.sdc"]
vars = { MODE = "shift" }

# -----------------------------------------------------------------------------
# Port budgets, one set for all four instances
# -----------------------------------------------------------------------------
# The constraints' budgets, chained between the levels as the plan derives.
# In shift every minimum is as in func, every input's maximum 2.0 ns or,
# where the top's own ports feed the pins, the flat arrival and margin, and
# bus_out's, evt_*'s and scan_out's maxima follow the inputs that they feed.
[[timing.port]]
name      = ["core_rst"]
modes     = ["func"]
input_ns  = [0.016, 0.62]

[[timing.port]]
name      = ["acc_*"]
modes     = ["func"]
input_ns  = [0.02, 0.4]

[[timing.port]]
name      = ["hold_*"]
modes     = ["func"]
input_ns  = [0.02, 0.39]

[[timing.port]]
name      = ["tw_*"]
modes     = ["func"]
input_ns  = [0.02, 0.48]

[[timing.port]]
name      = ["bus_in*"]
modes     = ["func"]
input_ns  = [0.028, 0.82]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.79]

[[timing.port]]
name      = ["scan_en"]
modes     = ["func"]
input_ns  = [0.0, 0.4]

[[timing.port]]
name      = ["port_open*"]
modes     = ["func"]
output_ns  = [-0.03, 0.76]

[[timing.port]]
name      = ["port_floor*"]
modes     = ["func"]
output_ns  = [-0.025, 0.75]

[[timing.port]]
name      = ["vrd_*"]
modes     = ["func"]
output_ns  = [-0.02, 0.73]

[[timing.port]]
name      = ["evt_*"]
modes     = ["func"]
output_ns  = [-0.055, 0.69]

[[timing.port]]
name      = ["bus_out*"]
modes     = ["func"]
output_ns  = [-0.05, 0.62]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns  = [-0.02, 0.61]

[[timing.port]]
name      = ["core_rst"]
modes     = ["shift"]
input_ns  = [0.016, 2.0]

[[timing.port]]
name      = ["acc_*"]
modes     = ["shift"]
input_ns  = [0.02, 2.0]

[[timing.port]]
name      = ["hold_*"]
modes     = ["shift"]
input_ns  = [0.02, 2.0]

[[timing.port]]
name      = ["tw_*"]
modes     = ["shift"]
input_ns  = [0.02, 2.0]

[[timing.port]]
name      = ["bus_in*"]
modes     = ["shift"]
input_ns  = [0.028, 2.27]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["shift"]
input_ns  = [0.0, 2.3]

[[timing.port]]
name      = ["scan_en"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]

[[timing.port]]
name      = ["port_open*"]
modes     = ["shift"]
output_ns  = [-0.03, 2.0]

[[timing.port]]
name      = ["port_floor*"]
modes     = ["shift"]
output_ns  = [-0.025, 2.0]

[[timing.port]]
name      = ["vrd_*"]
modes     = ["shift"]
output_ns  = [-0.02, 2.0]

[[timing.port]]
name      = ["evt_*"]
modes     = ["shift"]
output_ns  = [-0.055, 8.01]

[[timing.port]]
name      = ["bus_out*"]
modes     = ["shift"]
output_ns  = [-0.05, 7.74]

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
name  = "fakeram7_256x34"

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram_256x128"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"
