kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[power]
macro_mw.fakeram_256x64 = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10
uncertainty_ns = [0.008, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10
uncertainty_ns = [0.008, 0.2]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[goal]]
figure = "bench_throughput_mbps"
min = 380

[[goal]]
figure = "bench_latency_cycles"
max = 8600

# Outline at RTL freeze: 53% starting utilization of the rows left by the
# SRAMs and their halos gives a die of 213.03 x 133.11 um (28,356 um2).
[[goal]]
figure = "die_area_um2"
max = 28400
