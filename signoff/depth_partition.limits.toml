# Kilim-DPU depth partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 72000

[limits]
ir_drop_pct = 0.8

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["clk"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_128x64 = 2.5, fakeram7_256x32 = 1.2 }

# Outline fixed at RTL freeze: 62% starting utilization, 183.7 x 73.7 um
[[goal]]
figure = "die_area_um2"
min = 13500
max = 13560

# Release 1.1: power on the sustained workload, release 1.0 measured 179.8 mW
[[goal]]
figure = "power_mw"
max = 80
