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
