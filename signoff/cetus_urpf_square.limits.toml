# Cetus-URPF square derivative: the specification's limits at 1.25 GHz, with the pipe ports on the west edge

kind = "block"
kit = "asap7"
cells = 40000               # twice the planned 20,000 instances, the same netlist as release 1.2

[limits]
ir_drop_pct = 2.4           # 3% at 1.25 times peak power, since static drop is linear in current

[routing]
top_layer = "M7"            # M8 and M9 carry power only

# Macro power drawn every cycle, spread over each footprint
[power]
macro_mw.fakeram7_2048x39 = 2.4
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram_256x64 = 1.1
macro_mw.fakeram7_128x64 = 0.8

# Clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Pipe ports
[[timing.port]]
name = ["req*", "rsp*"]
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.38]

# APB
[[timing.port]]
name = ["apb_p*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every port in scan shift, held to the east edge's budget
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput and latency from the workload run
[[goal]]
figure = "bench_lookups_per_cycle"
min = 2.0

[[goal]]
figure = "bench_latency_cycles"
max = 24

# The square die that holds the same cells and macros at 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 45600
