# Depth partition sign-off
include = "signoff/depth_partition.limits.toml"
design = "designs/depth_partition.json"
patience = 3

[files]
synth = "build/depth_partition/1_synth.v"
def = "build/depth_partition/final.def"
gds = "build/depth_partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/depth_partition.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/depth_partition.scan_shift.sdc"]

# A bench of the partition alone: the forward hop at its own ports, reset pulses included
[[extra_bench]]
top = "depth_partition_tb"
files = ["tb/depth_partition_tb.sv"]
plusargs = ["+test=forward"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# Port budgets: 45% of the period inside the sending partition, 55% inside the receiving one
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3666]

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

[power]
workload = "test=workload"

# Project's own floorplan check, seen to fail on a pin moved to the wrong edge
[[fault]]
name = "pin_on_wrong_side"
build = "python3 tests/faults/move_pin.py build/depth_partition/7_place.def fw_valid"
command = "python3 scripts/check_floorplan.py --level depth_partition --floorplan build/depth_partition/2_floorplan.def --placed build/depth_partition/7_place.def --lef $FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef --lef $FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef --lef $FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
says = "fw_valid not on E"
needs = ["build/depth_partition/2_floorplan.def", "build/depth_partition/7_place.def"]
