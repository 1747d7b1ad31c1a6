# Partition floorplan

source flow/depth_partition/setup.tcl

# Read the netlist
read_kit SS {L SL} $macros
read_verilog $build_dir/1_synth.v
link_design $design
kit_dont_use
read_flow_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }
proc snap {value pitch} { expr {ceil($value / $pitch - 1e-9) * $pitch} }

# Sort cells and macros by lane
# A name holds its lane as the first number after "lane" (g_lane[2].u_lane...), and a bin macro holds its place in the lane as its last number.
# Only registers keep their names through synthesis, so the register area of a lane stands for its share of the logic.
set lane_count 4
set bin_macros {}
set background_macro ""
set macro_area 0.0
set std_area 0.0
set register_area 0.0
set east_area 0.0
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set lane_area($lane) 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set name [$inst getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[$master getName] eq "fakeregfile_128x64"} {
            regexp -nocase {lane[^0-9]*([0-9]+)} $name -> lane
            regexp {([0-9]+)[^0-9]*$} $name -> bank
            lappend bin_macros [list $lane $bank $inst]
        } else {
            set background_macro $inst
        }
        continue
    }
    set std_area [expr {$std_area + $area}]
    if {![regexp {^(DFF|SDF|ICG)} [$master getName]]} {
        continue
    }
    # A memory's clock gates sit at the memory's clock pins, not in a logic column, so they size no column.
    if {[regexp {u_(read|write|access)_gate} $name]} {
        continue
    }
    set register_area [expr {$register_area + $area}]
    if {[regexp -nocase {lane[^0-9]*([0-9]+)} $name -> lane] && $lane < $lane_count} {
        set lane_area($lane) [expr {$lane_area($lane) + $area}]
    } elseif {[string match "u_output.*" $name]} {
        set east_area [expr {$east_area + $area}]
    }
}
set bin_macros [lsort -integer -index 0 [lsort -integer -index 1 $bin_macros]]
puts "flow: [format %.1f $std_area] um2 of cells and [format %.1f $macro_area] um2 of macros, [llength $bin_macros] bin macros"
if {[llength $bin_macros] != 16 || $background_macro eq ""} {
    error "floorplan: expected 16 bin macros and one background macro"
}

# Size the core height from the macro rows
# A north and a south row of bin macros take the height, with a channel for M4 routes between them.
set bin_master [[lindex $bin_macros 0 2] getMaster]
set macro_width [microns [$bin_master getWidth]]
set macro_height [microns [$bin_master getHeight]]
set channel 5.4
set margin 0.54
set core_height [snap [expr {2 * $macro_height + $channel}] $kit_row_height]

# Size the core width from the area
# The starting utilization counts cells, taps and macros over the core, as sign-off does. Taps come to about one per 5 um of row, which the loop below corrects.
set utilization 0.62
set tap_distance 20
set halo_x 1.5
set halo_y 1.08
set tap_area 0.0
# The outline is fixed at RTL freeze: the top's floorplan and the die-area goal rest on it. The width that the
# utilization gives at freeze is kept, and the stage fails if the netlist's utilization in it is more than half a point off.
set frozen_core_width 182.574
for {set pass 0} {$pass < 3} {incr pass} {
    set core_width [snap [expr {($std_area + $macro_area + $tap_area) / ($utilization * $core_height)}] $kit_site_width]
    if {$pass == 0} {
        set rows [expr {round($core_height / $kit_row_height)}]
        set tap_area [expr {$rows * ($core_width / 5.0) * 0.108 * $kit_row_height}]
        continue
    }
    set core_width $frozen_core_width
    set die_width [expr {$core_width + 2 * $margin}]
    set die_height [expr {$core_height + 2 * $margin}]
    initialize_floorplan -site $kit_site \
        -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
    source $kit_dir/openRoad/make_tracks.tcl

    # Place the macros
    # West to east: the entry column, the background macro facing it, then four lane slices of a mirrored pair on
    # each edge. The pins of a pair face the lane column between them, and slices meet back to back.
    set free_width [expr {$core_width - 9 * $macro_width}]
    set total_area $register_area
    set west_area [expr {$register_area - $east_area}]
    for {set lane 0} {$lane < $lane_count} {incr lane} {
        set west_area [expr {$west_area - $lane_area($lane)}]
    }
    set least_column [expr {4.0 + 2 * $halo_x}]
    set columns [list $west_area $lane_area(0) $lane_area(1) $lane_area(2) $lane_area(3) $east_area]
    set widths [lmap area $columns { expr {max($least_column, $free_width * $area / $total_area)} }]
    set excess [expr {([tcl::mathop::+ {*}$widths] - $free_width) / [llength $widths]}]
    set widths [lmap width $widths { expr {$width - $excess} }]

    set core_x $margin
    set core_y $margin
    # Macro origins keep to the 48 nm pitch of M4, on which the macro placer snaps them, and stay inside the core.
    set north_y [expr {floor(($core_y + $core_height - $macro_height) / 0.048) * 0.048}]
    set south_y [snap $core_y 0.048]
    set x [snap [expr {$core_x + [lindex $widths 0]}] $kit_site_width]

    # Keep the macro positions of the frozen outline
    # The column widths were drawn from the registers' areas at freeze. Registers added since then (the memories'
    # enable registers and the background word) would move the macros off the positions on which the supply vias at
    # their pin edges are cleared, so the frozen widths stand and the drawn ones are only reported.
    set frozen_widths {20.790 19.622 19.622 19.622 19.622}
    puts "flow: columns drawn from the register areas [join [lmap width [lrange $widths 0 4] { format %.3f $width }] { }] um, frozen $frozen_widths um"
    set widths [concat $frozen_widths [lrange $widths 5 end]]
    set x [snap [expr {$core_x + [lindex $widths 0]}] $kit_site_width]
    set background_height [microns [[$background_macro getMaster] getHeight]]
    set background_y [snap [expr {$core_y + ($core_height - $background_height) / 2}] $kit_row_height]
    place_macro -macro_name [$background_macro getName] -location [list $x $background_y] -orientation R0
    set x [expr {$x + $macro_width}]
    for {set lane 0} {$lane < $lane_count} {incr lane} {
        set pair [lsearch -all -inline -index 0 $bin_macros $lane]
        set column [lindex $widths [expr {$lane + 1}]]
        set east_x [snap [expr {$x + $macro_width + $column}] $kit_site_width]
        foreach entry $pair y [list $north_y $north_y $south_y $south_y] side {west east west east} {
            set name [[lindex $entry 2] getName]
            if {$side eq "west"} {
                place_macro -macro_name $name -location [list $x $y] -orientation MY
            } else {
                place_macro -macro_name $name -location [list $east_x $y] -orientation R0
            }
        }
        set x [expr {$east_x + $macro_width}]
    }
    # Cut the rows and insert taps
    # Every row piece gets a tap at both ends, so the short rows beside the macros are covered too.
    tapcell -distance $tap_distance -tapcell_master $kit_tap -endcap_master $kit_tap \
        -halo_width_x $halo_x -halo_width_y $halo_y

    # Measure the utilization
    set tap_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_WELLTAP"} {
            set tap_area [expr {$tap_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    set used [expr {($std_area + $macro_area + $tap_area) / ($core_width * $core_height)}]
    puts "flow: core [format %.2f $core_width] x [format %.2f $core_height] um, utilization [format %.1f [expr {100 * $used}]]%"
    if {abs($used - $utilization) > 0.005} {
        error "floorplan: the frozen outline gives a utilization of [format %.1f [expr {100 * $used}]]%, not near [expr {100 * $utilization}]%"
    }
    break
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
            odb::dbInst_destroy $inst
        } elseif {[[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }
}

# Add keep-out halos
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        set halo [odb::dbBox_create $inst [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
            [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]]
    }
}

# Collect pin slots on the side edges
# Each west pin has its east partner at the same height and on the same layer, so the top joins them with straight wires.
# Every side pin is on M4, on every second track. The top mirrors rows 1 and 3 north to south, and no row position puts
# both M4 and M6 pins of a mirrored row on the top's tracks at once (the two grids' offsets differ by 8 nm after a flip),
# so one layer takes them all.
proc track_slots {layer pitch offset step low high} {
    set slots {}
    set first [expr {int(ceil(($low - $offset) / $pitch))}]
    for {set track $first} {$offset + $track * $pitch <= $high} {incr track $step} {
        lappend slots [list [expr {$offset + $track * $pitch}] $layer]
    }
    return $slots
}
set edge_low [expr {$core_y + 1.0}]
set edge_high [expr {$core_y + $core_height - 1.0}]
set slots [track_slots M4 0.048 0.012 2 $edge_low $edge_high]

# Pair the side pins
proc port_names {pattern} {
    set names {}
    foreach bterm [$::block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}
set sample_pins [port_names dl_*]
set bin_pins [port_names ub_*]
set total [expr {[llength $sample_pins] + [llength $bin_pins]}]
if {$total > [llength $slots]} {
    error "floorplan: $total side pins for [llength $slots] slots"
}

# Spread both buses over the height
set west_pins {}
set taken_sample 0
set taken_bin 0
for {set index 0} {$index < $total} {incr index} {
    set sample_share [expr {double($taken_sample) / [llength $sample_pins]}]
    set bin_share [expr {[llength $bin_pins] ? double($taken_bin) / [llength $bin_pins] : 1.0}]
    if {$taken_sample < [llength $sample_pins] && $sample_share <= $bin_share} {
        lappend west_pins [list [lindex $sample_pins $taken_sample] fw_]
        incr taken_sample
    } else {
        lappend west_pins [list [lindex $bin_pins $taken_bin] bin_]
        incr taken_bin
    }
}

set pin_depth 0.3
set die_east [expr {2 * $margin + $core_width}]
set die_north [expr {2 * $margin + $core_height}]
for {set index 0} {$index < $total} {incr index} {
    lassign [lindex $west_pins $index] west_name east_prefix
    set slot [lindex $slots [expr {int($index * double([llength $slots]) / $total)}]]
    lassign $slot y layer
    set east_name $east_prefix[join [lrange [split $west_name _] 1 end] _]
    set width [expr {$layer eq "M4" ? 0.024 : 0.032}]
    place_pin -pin_name $west_name -layer $layer -location [list [expr {$pin_depth / 2}] $y] \
        -pin_size [list $pin_depth $width]
    if {[$block findBTerm $east_name] ne "NULL"} {
        place_pin -pin_name $east_name -layer $layer -location [list [expr {$die_east - $pin_depth / 2}] $y] \
            -pin_size [list $pin_depth $width]
    }
}

# Place the north pins on M5
# Each chain covers a quarter of the width from west to east, so its scan input and output sit above that quarter.
proc north_pin {name x} {
    set track [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer M5 -location [list $track [expr {$::die_north - $::pin_depth / 2}]] \
        -pin_size [list 0.024 $::pin_depth]
}
set quarter [expr {$core_width / 4}]
north_pin rst [expr {$core_x + 2.0}]
north_pin side [expr {$core_x + 3.0}]
north_pin clk [expr {$core_x + $core_width / 2}]
north_pin $scan_enable [expr {$core_x + $core_width / 2 + 2.0}]
for {set chain 0} {$chain < 4} {incr chain} {
    north_pin "scan_in\[$chain\]" [expr {$core_x + $chain * $quarter + 1.0}]
    north_pin "scan_out\[$chain\]" [expr {$core_x + ($chain + 1) * $quarter - 1.0}]
}

# Check that every pin is placed
set loose {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend loose [$bterm getName]
    }
}
if {[llength $loose]} {
    error "floorplan: [llength $loose] pins not placed, such as [lrange $loose 0 4]"
}

save_stage 2_floorplan
report_stage 2_floorplan
