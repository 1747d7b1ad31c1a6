# Partition global placement

source flow/depth_partition/setup.tcl
open_stage 4_scan_swap

# Spread the cells
# The target density sits ten points above the share of free rows that the cells fill, so that the logic columns keep room for repair.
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
set density [expr {min(0.9, $cell_area / $row_area + 0.10)}]
puts "flow: cells fill [format %.1f [expr {100 * $cell_area / $row_area}]]% of the rows, target density [format %.2f $density]"
global_placement -timing_driven -density $density -random_seed 1

estimate_parasitics -placement
save_stage 5_global_place
report_stage 5_global_place
