# Headsail-IMP-512 derivative, impairment_engine_f512 top level (512 flows per port): the specification's limits
kind = "block"
kit = "asap7"
cells = 24000                       # twice the top level's own estimate of 12,000

[limits]
ir_drop_pct = 2.0                   # top share of the 3% per rail; each partition keeps 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks: the first entry that matches binds
[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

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

# Port budgets by interface, against the mean clock arrival
[[timing.port]]
name = ["desc_*", "verdict_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.80]
output_ns = [0.0, 0.90]

[[timing.port]]
name = ["bus_in*"]
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["bus_out*"]
modes = ["func"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drive and load of every port, clocks too
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput and latency of the workload run
[[goal]]
figure = "bench_min_port_mpps"
min = 297.6

[[goal]]
figure = "bench_max_latency_cycles"
max = 12

# Outline fixed at the derivative's RTL freeze: 262.656 x 516.240 um
[[goal]]
figure = "die_area_um2"
min = 135593
max = 135594
