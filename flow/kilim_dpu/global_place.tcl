# Top-level global placement

source flow/kilim_dpu/setup.tcl
read_partition_views SS
open_stage 4_scan_swap

# Spread the cells
# Only the strips, channels and margins have rows, and the cells fill a small
# share of them. A target well above that share keeps each group of logic
# near its pins (row entry at the west partitions, collector at the east
# edge) instead of letting it drift along the channels.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
}
set density 0.60
hold_scan_enable

# Buffer the ports
# Every port gets its own buffer, so that the logic behind it sees a known driver and load. Repair had left five
# register-port inputs without one.
buffer_ports -inputs -outputs

# Keep each input's buffer at its pin
# The scan inputs follow once the chains are stitched, since stitching reconnects their nets.
keep_input_buffers scan_in*

puts "flow: cells fill [format %.1f [expr {100 * $cell_area / $row_area}]]% of the rows, target density $density"
global_placement -timing_driven -density $density -random_seed 1

estimate_parasitics -placement
save_stage 5_global_place
report_stage 5_global_place
