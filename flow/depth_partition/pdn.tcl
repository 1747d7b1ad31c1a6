# Partition power grid

source flow/depth_partition/setup.tcl
open_stage 2_floorplan

# Connect the supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# The M5 and M6 straps run over the macros as well, and the M6 straps are the supply pins that the top connects to.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 comes in two sets at 5.4 um pitch, 2.7 um apart. The wide set carries the memories' current from their M4 bars
# (0.12 um straps left 1.17% of drop at a memory); the narrow set halves the way along the M1 and M2 rails to a strap
# in the logic, where a clock leaf buffer still dropped 0.82% with the wide set alone. M6 stays at 5.4 um, since
# 2.7 um left the router about 600 violations over the memories.
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 3.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the macro supplies
# The memories bring their supplies as horizontal M4 bars, which the M5 straps above them pick up.
define_pdn_grid -name memories -voltage_domains CORE -macro -orient {R0 MY MX R180} -halo {1.5 1.08 1.5 1.08} -default
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
source flow/lib/grid.tcl
odd_via_pads M4 M5
remove_vias_at_macro_edges M4 M5 0.15
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
