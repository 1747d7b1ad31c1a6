# Kilim-DPU depth partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 72000

[limits]
ir_drop_pct = 0.8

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

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Release 1.4: the specification's 2.5 and 1.2 mW at 1.35 GHz, scaled to 1.5 GHz
[power]
macro_mw = { fakeregfile_128x64 = 2.78, fakeram7_256x32 = 1.34 }

# Outline fixed at RTL freeze: 62% starting utilization, 183.7 x 73.7 um
[[goal]]
figure = "die_area_um2"
min = 13500
max = 13560

# Release 1.1: power on the sustained workload, release 1.0 measured 179.8 mW
[[goal]]
figure = "power_mw"
max = 80
