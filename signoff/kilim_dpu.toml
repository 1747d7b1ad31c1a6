# Kilim-DPU top-level sign-off
include = ["signoff/kilim_dpu.limits.toml", "build/kilim_dpu/power_sources.toml"]
design = "designs/kilim_dpu.json"
patience = 4

[files]
synth = "build/kilim_dpu/1_synth.v"
def = "build/kilim_dpu/final.def"
gds = "build/kilim_dpu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kilim_dpu.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/kilim_dpu.scan_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "depth_partition"
lef = "build/depth_partition/views/depth_partition.lef"
gds = "build/depth_partition/final.gds"
lib = { slow = "build/depth_partition/views/depth_partition_ss.lib", typical = "build/depth_partition/views/depth_partition_tt.lib", fast = "build/depth_partition/views/depth_partition_ff.lib" }

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.05]
output_ns = [0.0, 0.05]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins into their own two-flop synchronizers"

[power]
workload = "test=workload"
