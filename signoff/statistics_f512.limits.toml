# Headsail-IMP-512 derivative, statistics_f512 partition (512 flows per port): the specification's limits
kind = "block"
kit = "asap7"
cells = 36000                       # twice the partition's own estimate of 18,000

[limits]
ir_drop_pct = 1.0                   # partition share of the 3% per rail; the top keeps 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 3.0 }

# Clocks: the first entry that matches binds
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]
