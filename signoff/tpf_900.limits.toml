# Rawson-TPF translation prefetcher, 900 MHz speed grade, the specification's limits
# The 830 MHz limits with the core clock at 1.111 ns in every mode that runs it at speed. Port budgets,
# uncertainty and every other bar stay as they are, in absolute time.

kind = "block"
kit = "asap7"

# Ceiling: twice the planned 50,000 instances
cells = 100000

[limits]
# 3% per rail at 1.25 times the load. Static drop is linear in current, so 3% / 1.25 at the load itself.
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func", "capture", "mbist"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.036]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "capture", "mbist"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.036]

[[timing.clock]]
name = "tap_tck"
modes = ["func", "capture", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.036]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.036]

# West edge, neighbor adjacent
[[timing.port]]
name = ["req_*", "rsp_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# South edge, walker across the die
[[timing.port]]
name = "walk_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.66]
output_ns = [0.0, 0.66]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

# Notch edges, link layer
[[timing.port]]
name = "inv_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Register ring
[[timing.port]]
name = ["ring_in", "ring_out"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# TAP
[[timing.port]]
name = ["tap_tms", "tap_tdi", "tap_tdo"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scan, test and reset ports, and every port in shift
[[timing.port]]
name = "*"
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput, BIST length and hit latency, as printed by the testbench
[[goal]]
figure = "bench_hit_lookups_per_kcycle"
min = 1000

[[goal]]
figure = "bench_mbist_cycles"
max = 4000

[[goal]]
figure = "bench_max_hit_latency"
max = 5

# Outline fixed at RTL freeze: 52% utilization on the L, 3:2 bounding box of 230.85 x 153.90 um
[[goal]]
figure = "die_area_um2"
max = 35528
