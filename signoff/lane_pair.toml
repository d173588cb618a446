# =============================================================================
# lane_pair.toml : sign-off configuration of the lane pair
# =============================================================================
include = "signoff/lane_pair.limits.toml"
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
# Functional outputs hold for 20 ps after the clock, and inputs count on it
[[timing.port]]
name      = ["bus_in*"]
modes     = ["func"]
input_ns  = [0.02, 0.60]

[[timing.port]]
name      = ["bus_out*"]
modes     = ["func"]
output_ns = [-0.02, 0.55]

[[timing.port]]
name      = ["core_rst", "acc_*", "hold_*", "tw_*"]
modes     = ["func"]
input_ns  = [0.02, 0.40]

[[timing.port]]
name      = ["scan_in*", "scan_en"]
modes     = ["func"]
input_ns  = [0.0, 0.40]

[[timing.port]]
name      = ["port_open*", "port_floor*", "vrd_*", "evt_*"]
modes     = ["func"]
output_ns = [-0.02, 0.55]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name      = ["bus_in*", "core_rst", "acc_*", "hold_*", "tw_*"]
modes     = ["shift"]
input_ns  = [0.02, 2.0]

[[timing.port]]
name      = ["bus_out*", "port_open*", "port_floor*", "vrd_*", "evt_*"]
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
name  = "fakeram7_256x34"

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram_256x128"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["tw_addr[8]"]
reason = "the ninth table-write address bit carries the flow index only at 512 flows per port; at 256 no table is that deep"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"
