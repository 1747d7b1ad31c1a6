# Kilim-DPU top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 64000

[limits]
ir_drop_pct = 2.2

# Release 1.4: 1.5 GHz speed grade (1.35 GHz in releases 1.0 to 1.3)
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.6666
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["clk"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.26]

[[timing.port]]
name = ["bin_*"]
modes = ["func"]
output_ns = [0.0, 0.33]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_samples_per_cycle"
min = 4.0

[[goal]]
figure = "bench_latency_cycles"
max = 12

# Outline fixed at RTL freeze: 1.6:1, 530.9 x 331.8 um
[[goal]]
figure = "die_area_um2"
min = 176000
max = 176300

# Release 1.1: power on the sustained workload, partitions included, release 1.0 measured 1,461.7 mW
[[goal]]
figure = "power_mw"
max = 680
