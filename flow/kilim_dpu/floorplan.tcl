# Top-level floorplan

source flow/kilim_dpu/setup.tcl

read_kit SS {L SL} $macros
read_partition_views SS 1
kit_dont_use
read_verilog $build_dir/1_synth.v
link_design $design
read_flow_constraints
kit_wires
upper_layer_rc

set block [ord::get_db_block]
proc um {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }
proc snap {value step} { return [expr {ceil($value / $step - 1e-6) * $step}] }

# Measure the partition's outline
set partition_master [[ord::get_db] findMaster depth_partition]
set partition_width [um [$partition_master getWidth]]
set partition_height [um [$partition_master getHeight]]
set partitions {}
for {set index 0} {$index < 8} {incr index} {
    set instance [$block findInst u_partition$index]
    if {$instance eq "NULL"} {
        error "u_partition$index is not in the netlist"
    }
    lappend partitions $instance
}

# Measure the top's own cells
set flop_count 0
set cell_area 0.0
set collector_area 0.0
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[$master isBlock]} {
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[$master isSequential]} {
        incr flop_count
    }
}

# Collect the cells between the partitions and the east pins
proc collector_cells {net depth cells_name} {
    upvar $cells_name cells
    if {$net eq "NULL" || $depth == 0} {
        return
    }
    foreach pin [$net getITerms] {
        set instance [$pin getInst]
        if {![$pin isOutputSignal] || [[$instance getMaster] isBlock] || [dict exists $cells $instance]} {
            continue
        }
        dict set cells $instance 1
        if {[[$instance getMaster] isSequential]} {
            continue
        }
        foreach input [$instance getITerms] {
            if {[$input isInputSignal]} {
                collector_cells [$input getNet] [expr {$depth - 1}] cells
            }
        }
    }
}
set collector {}
foreach port [$block getBTerms] {
    if {[string match bin_* [$port getName]]} {
        collector_cells [$port getNet] 4 collector
    }
}
foreach instance [dict keys $collector] {
    set master [$instance getMaster]
    set collector_area [expr {$collector_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# Allow for the scan swap, which widens each flop from 1.08 to 1.35 um
set row_height $kit_row_height
set scan_growth [expr {1.0 + $flop_count * 0.27 * $row_height / max($cell_area, 1.0)}]
set west_area [expr {($cell_area - $collector_area) * $scan_growth}]
set east_area [expr {$collector_area * $scan_growth}]
set cell_count [expr {[llength [$block getInsts]] - 8}]
puts [format "flow: top cells %d instances, %d flip-flops, %.0f um2 (%.0f um2 in the collector)" \
    $cell_count $flop_count $cell_area $collector_area]

# Size the strips
# The strips are held to 55% because the row entry buses (about 300 wires a
# row) leave the west strip on M2 and M4 alone.
set strip_utilization 0.55
set channel 10.0
set core_margin 1.08
set least_margin 2.16
set rows_height [expr {4 * $partition_height + 3 * $channel}]
set die_height [snap [expr {$rows_height + 2 * ($least_margin + $core_margin)}] $row_height]
set west_width [snap [expr {max(20.0, $west_area / ($strip_utilization * ($die_height - 2 * $core_margin)))}] 0.192]
set east_width [snap [expr {max(7.0, $east_area / ($strip_utilization * ($die_height - 2 * $core_margin)))}] 0.192]

# Widen the west strip where the rows of partitions are too tall for the outline
# The outline is fixed at 1.6:1, so a partition narrower than about 3.2 times
# its height leaves the die short of width, and the west strip takes the rest.
set least_width [expr {1.6 * $die_height}]
set strips_width [expr {2 * $core_margin + 2 * $partition_width + $channel + $west_width + $east_width}]
if {$strips_width < $least_width} {
    puts [format "flow: partitions too narrow for the outline, west strip widened from %.3f to %.3f um" \
        $west_width [expr {$west_width + $least_width - $strips_width}]]
    set west_width [expr {$west_width + $least_width - $strips_width}]
}
set west_x [snap [expr {$core_margin + $west_width}] 0.192]
set east_x [snap [expr {$west_x + $partition_width + $channel}] 0.192]
set die_width [snap [expr {$east_x + $partition_width + $east_width + $core_margin}] 0.432]
set die_height [snap [expr {$die_width / 1.6}] $row_height]
set vertical_margin [expr {($die_height - 2 * $core_margin - $rows_height) / 2}]
puts [format "flow: die %.3f x %.3f um (ratio %.3f), west strip %.3f um, east strip %.3f um, north and south margins %.3f um" \
    $die_width $die_height [expr {$die_width / $die_height}] [expr {$west_x - $core_margin}] \
    [expr {$die_width - $core_margin - $east_x - $partition_width}] $vertical_margin]

# Make the rows and tracks
initialize_floorplan -site $kit_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit_dir/openRoad/make_tracks.tcl

# Place the partitions
# Rows 0 and 2 stand upright and rows 1 and 3 are mirrored north to south, so
# that each pair turns its north edge, with clock and scan pins, to one channel.
# Each origin is moved up to the next position at which the partition's M4
# pin tracks fall on the top's, which widens a channel by less than 0.048 um.
set row_y [expr {$core_margin + $vertical_margin}]
set m4_pitch 0.048
set m4_offset 0.012
for {set row 0} {$row < 4} {incr row} {
    set mirrored [expr {$row % 2}]
    set orientation [expr {$mirrored ? "MX" : "R0"}]
    set shift [expr {$mirrored ? $partition_height - 2 * $m4_offset : 0.0}]
    set row_y [expr {[snap [expr {$row_y + $shift}] $m4_pitch] - $shift}]
    place_macro -macro_name u_partition$row -location [list $west_x $row_y] -orientation $orientation -exact
    place_macro -macro_name u_partition[expr {$row + 4}] -location [list $east_x $row_y] -orientation $orientation -exact
    set row_y [expr {$row_y + $partition_height + $channel}]
}
foreach instance $partitions {
    $instance setPlacementStatus FIRM
}

# Block M1 to M6 over each partition
# The abstract holds the partition's own shapes, with gaps between them, and its M4 shapes run up to each side pin.
# The top's wires reach a side pin only along its M4 track from outside the partition: M4 is open in a 1 um band
# along the partition's edges, and M1 to M3 are blocked over the whole partition, so that no via lands on a side pin
# (its pad would come within the spacing of the abstract's shapes beside the pin). M5 and M6 are blocked over the
# whole partition but for the 1 um band along the edge with its M5 pins: the north edge of an upright partition and
# the south edge of a mirrored one.
set band [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
foreach instance $partitions {
    set box [$instance getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach layer {M1 M2 M3} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
    }
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M4] \
        [expr {$x0 + $band}] [expr {$y0 + $band}] [expr {$x1 - $band}] [expr {$y1 - $band}]
    if {[$instance getOrient] eq "MX"} {
        set y0 [expr {$y0 + $band}]
    } else {
        set y1 [expr {$y1 - $band}]
    }
    foreach layer {M5 M6} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
    }
}

# Find ports by pattern
proc ports_matching {pattern} {
    set names {}
    foreach port [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$port getName]]} {
            lappend names [$port getName]
        }
    }
    return [lsort -dictionary $names]
}

# Place the east pins beside their partition's bin pins
# Each bin_ port is traced back through its collector register to the
# partition pin that feeds it, and takes that pin's height.
proc partition_source {net depth} {
    if {$net eq "NULL" || $depth == 0} {
        return ""
    }
    foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} {
            continue
        }
        set instance [$pin getInst]
        set master [$instance getMaster]
        if {[$master isBlock]} {
            return $pin
        }
        foreach input [$instance getITerms] {
            if {[$input isInputSignal] && ![$input isClocked]} {
                set found [partition_source [$input getNet] [expr {$depth - 1}]]
                if {$found ne ""} {
                    return $found
                }
            }
        }
    }
    return ""
}

# Pin shapes are 0.3 um deep and placed by their centre, so each centre stands 0.15 um inside the die edge and the
# whole shape lies in the die; a shape that straddled the edge left the router part of a pin outside the layout.

# Take the free track nearest to a position
set used {}
proc free_track {y pitch offset low high used_name} {
    upvar $used_name used
    set track [expr {round(($y - $offset) / $pitch)}]
    for {set step 0} {$step < 2000} {incr step} {
        foreach candidate [list [expr {$track + $step}] [expr {$track - $step}]] {
            set position [expr {$offset + $candidate * $pitch}]
            if {$position > $low && $position < $high && ![dict exists $used $candidate]} {
                dict set used $candidate 1
                return $position
            }
        }
    }
    error "no free track near $y"
}

# Place each bin_ port at its source's height, or near the middle if none is found
set traced 0
set untraced {}
foreach name [ports_matching bin_*] {
    set port [$block findBTerm $name]
    set source [partition_source [$port getNet] 6]
    if {$source eq ""} {
        lappend untraced $port
        continue
    }
    set box [$source getBBox]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    set y [free_track $y $m4_pitch $m4_offset 1.0 [expr {$die_height - 1.0}] used]
    place_pin -pin_name [$port getName] -layer M4 -location [list [expr {$die_width - 0.15}] $y] -pin_size {0.3 0.024}
    incr traced
}
set y [expr {$die_height / 2}]
foreach port $untraced {
    set y [free_track $y $m4_pitch $m4_offset 1.0 [expr {$die_height - 1.0}] used]
    place_pin -pin_name [$port getName] -layer M4 -location [list [expr {$die_width - 0.15}] $y] -pin_size {0.3 0.024}
}
puts "flow: east pins $traced at their partition pin, [llength $untraced] near the middle"

# Place the west pins around the middle of the edge
set west_ports [ports_matching smp_*]
set pitch 0.48
set y [expr {$die_height / 2 - $pitch * [llength $west_ports] / 2}]
set used {}
foreach name $west_ports {
    set y [free_track $y $m4_pitch $m4_offset 1.0 [expr {$die_height - 1.0}] used]
    place_pin -pin_name $name -layer M4 -location [list 0.15 $y] -pin_size {0.3 0.024}
    set y [expr {$y + $pitch}]
}

# Place the north pins
# The register port sits over the north-west corner, the top's scan chains
# and resets over the rest of the west strip, each partition's scan bits over
# its column and clk over the channel between the columns.
set m5_pitch 0.048
set m5_offset 0.012
set used {}
proc north_pins {names x spacing used_name} {
    upvar $used_name used
    upvar die_width die_width die_height die_height m5_pitch m5_pitch m5_offset m5_offset
    foreach name $names {
        set x [free_track $x $m5_pitch $m5_offset 1.0 [expr {$die_width - 1.0}] used]
        place_pin -pin_name $name -layer M5 -location [list $x [expr {$die_height - 0.15}]] -pin_size {0.024 0.3}
        set x [expr {$x + $spacing}]
    }
}
set register_ports [concat reg_clk reg_rst_n [ports_matching reg_r*] [ports_matching reg_we] \
    [ports_matching reg_addr*] [ports_matching reg_wdata*] [ports_matching reg_ack]]
set register_ports [lsort -unique -dictionary $register_ports]
north_pins $register_ports [expr {$core_margin + 0.5}] 0.096 used
set top_scan {}
foreach bit {32 33 34 35} {
    lappend top_scan "scan_in\[$bit\]" "scan_out\[$bit\]"
}
north_pins [concat rst_n test_mode scan_en $top_scan] [expr {$core_margin + 0.5 + 0.096 * [llength $register_ports] + 1.0}] 0.192 used
for {set column 0} {$column < 2} {incr column} {
    set names {}
    for {set bit [expr {16 * $column}]} {$bit < 16 * ($column + 1)} {incr bit} {
        lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
    set x [expr {($column ? $east_x : $west_x) + $partition_width / 2 - 0.384 * 16}]
    north_pins $names $x 0.384 used
}
north_pins clk [expr {$west_x + $partition_width + $channel / 2}] 0 used

# Cut the rows and place the taps
tapcell -distance 25 -tapcell_master $kit_tap -endcap_master $kit_tap \
    -halo_width_x 1.0 -halo_width_y 1.08

# Record the derivation
file mkdir $build_dir/reports
set report [open $build_dir/reports/floorplan.rpt w]
puts $report [format "partition outline    %.3f x %.3f um" $partition_width $partition_height]
puts $report [format "top cells            %d (%d flip-flops), %.1f um2, collector %.1f um2" \
    $cell_count $flop_count $cell_area $collector_area]
puts $report [format "west strip           %.3f um" [expr {$west_x - $core_margin}]]
puts $report [format "east strip           %.3f um" [expr {$die_width - $core_margin - $east_x - $partition_width}]]
puts $report [format "column channel       %.3f um" [expr {$east_x - $west_x - $partition_width}]]
puts $report [format "north, south margins %.3f um" $vertical_margin]
puts $report [format "strip utilization    %.0f%% planned, cells after scan swap %.1f um2" [expr {100 * $strip_utilization}] [expr {$west_area + $east_area}]]
puts $report [format "die                  %.3f x %.3f um, ratio %.4f" $die_width $die_height [expr {$die_width / $die_height}]]
close $report

save_stage 2_floorplan
report_stage 2_floorplan
