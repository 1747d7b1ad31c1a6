# Kilim-DPU top-level sign-off, revision 2
include = ["signoff/kilim_dpu.limits.toml", "build/kilim_dpu/power_sources.toml"]
design = "designs/kilim_dpu_rev2.json"
patience = 4

[files]
synth = "build/eco/kilim_dpu/1_synth.v"
def = "build/eco/kilim_dpu/final.def"
gds = "build/eco/kilim_dpu/final.gds"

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
lef = "build/eco/depth_partition/views/depth_partition.lef"
gds = "build/eco/depth_partition/final.gds"
lib = { slow = "build/eco/depth_partition/views/depth_partition_ss.lib", typical = "build/eco/depth_partition/views/depth_partition_tt.lib", fast = "build/eco/depth_partition/views/depth_partition_ff.lib" }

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

[[crossing]]
scheme = "synchroniser"
from = ["u_core_control.apply_ack", "u_core_control.burst_error", "u_core_control.config_lost", "u_core_control.ready", "u_core_control.sweep_order", "u_core_control.table_miss", "u_stream_input.armed", "u_core_control.core_in_reset"]
modes = ["func"]
reason = "status flags, the apply acknowledge and the core's reset state are levels that enter two-flop synchronizers in the register domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_block.apply_request"]
modes = ["func"]
reason = "the apply request is a level that enters a two-flop synchronizer in the core domain"

[[crossing]]
scheme = "qualified"
from = ["u_register_block.phase_c0", "u_register_block.phase_c1", "u_register_block.phase_c2", "u_register_block.phase_c3", "u_register_block.out_shift", "u_register_block.sweep_frames", "u_register_block.bin_first", "u_register_block.bg_shift"]
modes = ["func"]
reason = "staging registers, frozen from the apply request to the end of the handshake; the core loads them only on its synchronized copy of the request"

[power]
workload = "test=workload,rev=2"

# Revision 2 changes only the partitions, so the top's netlist is frozen whole
# The start is the revision-1 top's final netlist, fill and taps included. A netlist start gives no placement
# comparison, so make eco-top-same compares the two DEFs for placement, wires and pins.
[frozen]
start = "build/kilim_dpu/final.v"
keep = ["ports", "logic", "netlist", "clock_tree"]
reason = "the top's netlist and layout are those of revision 1, and only the partition's GDS and timing views are new"

# Keep the ECO within 250 added cells at the top
# The partition's own configuration counts its added and moved cells.
[[goal]]
figure = "eco_cells"
value = "cells_added"
max = 250
