# Synthesis of one level

set design $env(DESIGN)
set netlist $env(NETLIST)
set report_dir $env(REPORT_DIR)
file mkdir $report_dir
set_thread_count 8

# Read the slow corner, LVT first and then SLVT
# Flops without a scan twin, falling-edge flops, latches and the scan flops stay out, because the layout swaps DFFHQN for SDFH after the floorplan.
# The RTL instantiates ICGx2 itself, so only the other clock gates are barred.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*
    ICGx1_* ICGx2p67DC_* ICGx3_* ICGx4* ICGx5* ICGx6* ICGx8*}
read_liberty -dont_use $dont_use {*}$env(SYNTH_LIBS)

# Keep every register by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read and link the RTL
read_rtl -top $design {*}$env(RTL_FILES)
link_design $design

# Read the constraints
read_sdc -read_dir /opt/signoff $env(SDC_FILE)

# Price the leakage of SLVT cells
# With LVT alone the partition grew by 160 um2 (2%) at 0.6666 ns, past the frozen outline's utilization. With SLVT
# at the stock price a third of the cells came out SLVT, over the 28% limit; at 0.15 the area stays within 23 um2 of
# the 0.7407 ns netlist's and 15.5% of the cells are SLVT, which leaves the layout's repair room under the limit.
set_layout_estimate -figures {leak_price 0.15}

# Build the netlist
synthesize -effort medium

# Write the reports and netlist
report_design_area > $report_dir/synth_area.rpt
report_cell_usage -flat > $report_dir/synth_cells.rpt
report_checks -path_count 10 > $report_dir/synth_timing.rpt
write_netlist $netlist
puts "synthesis: wrote $netlist"
