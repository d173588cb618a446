# =============================================================================
# impairment_engine_f512.toml : sign-off of the derivative's top level
# =============================================================================
# Runs in the derivative's copy (make f512-project), where the design
# description, RTL and bench are the derivative's and build/ is build/f512
include = "signoff/impairment_engine_f512.limits.toml"
design = "designs/impairment_engine.json"

# axi_clk rises on every second rising edge of clk at the pins
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/impairment_engine/synth/impairment_engine.v"
def   = "build/impairment_engine/final/impairment_engine.def"
gds   = "build/impairment_engine/final/impairment_engine.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/impairment_engine.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/impairment_engine.sdc"]
vars = { MODE = "shift" }

# -----------------------------------------------------------------------------
# Hardened blocks and memories
# -----------------------------------------------------------------------------
[[macro]]
name   = "lane_pair"
lef    = "build/lane_pair/views/lane_pair.lef"
gds    = "build/lane_pair/final/lane_pair.gds"
report = "build/signoff/lane_pair_f512/report.json"
lib    = { slow = "build/lane_pair/views/lane_pair_slow.lib", typical = "build/lane_pair/views/lane_pair_typical.lib", fast = "build/lane_pair/views/lane_pair_fast.lib" }

[[macro]]
name   = "statistics"
lef    = "build/statistics/views/statistics.lef"
gds    = "build/statistics/final/statistics.gds"
report = "build/signoff/statistics_f512/report.json"
lib    = { slow = "build/statistics/views/statistics_slow.lib", typical = "build/statistics/views/statistics_typical.lib", fast = "build/statistics/views/statistics_fast.lib" }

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
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "AXI addresses are byte addresses of 32-bit words; the interface specification ignores bits 1 and 0"

# -----------------------------------------------------------------------------
# Resets and scan
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_rst_n"]
reason = "outside pins, each into a plain two-flop synchroniser of its own clock with no asynchronous clear"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"
