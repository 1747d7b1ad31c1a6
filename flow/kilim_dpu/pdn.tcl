# Top-level power grid

source flow/kilim_dpu/setup.tcl

read_partition_views SS
open_stage 2_floorplan
upper_layer_rc
set block [ord::get_db_block]

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the strip grid and the mesh
# The M5 and M6 straps stop at the partitions and serve only the strips and
# channels. M7 lands on the partition's M6 straps, and M8 and M9 carry the
# mesh that the bumps feed.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Space the upper cuts, because the default arrays break the via spacing
# rules of V6 and the wire rules of M8 and M9.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the partitions from M7
define_pdn_grid -name partitions -macro -cells depth_partition -voltage_domains CORE \
    -halo {1.0 1.08 1.0 1.08}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

# Remove M6-M7 vias that lie inside another one of their net
# Where an M7 strap ends over the edge of a partition's M6 supply pin, the generator can put one-column vias inside
# the footprint of a wider via beside them, on another cut grid, and the two break the V6 spacing rule.
set removed 0
foreach net {VDD VSS} {
    set rows [dict create]
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] && [$box getBlockVia] ne "NULL" && [string match via6_7_* [[$box getBlockVia] getName]]} {
                dict lappend rows [$box yMin] $box
            }
        }
    }
    dict for {row vias} $rows {
        foreach box $vias {
            foreach other $vias {
                if {$other eq $box || [$other xMax] - [$other xMin] <= [$box xMax] - [$box xMin]} {
                    continue
                }
                if {[$box xMin] >= [$other xMin] && [$box xMax] <= [$other xMax]
                    && [$box yMin] >= [$other yMin] && [$box yMax] <= [$other yMax]} {
                    odb::dbSBox_destroy $box
                    incr removed
                    break
                }
            }
        }
    }
}
puts "flow: removed $removed M6-M7 vias that lay inside a wider via of their net"

check_power_grid -net VDD
check_power_grid -net VSS

# Check that no M7 strap lands on a cut between two pieces of a partition's supply straps
# The abstract gives each M6 supply strap as pieces, and a strap across a cut would get its vias split in two.
set crossings 0
set split 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "depth_partition"} {
        continue
    }
    set bounds [[$inst getBBox] getBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX}} {
        error "pdn: [$inst getName] is placed $orient, and the cut check takes only upright and flipped-south partitions"
    }
    set starts {}
    set ends {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M6"} {
                    continue
                }
                lappend starts [expr {[$bounds xMin] + [$box xMin]}]
                lappend ends [expr {[$bounds xMin] + [$box xMax]}]
            }
        }
    }
    set cuts {}
    foreach edge [lsort -unique -integer $starts] {
        if {$edge in $ends} {
            lappend cuts $edge
        }
    }
    foreach net {VDD VSS} {
        foreach wire [[$block findNet $net] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
                    continue
                }
                if {[$box xMax] <= [$bounds xMin] || [$box xMin] >= [$bounds xMax]
                    || [$box yMax] <= [$bounds yMin] || [$box yMin] >= [$bounds yMax]} {
                    continue
                }
                incr crossings
                foreach cut $cuts {
                    if {$cut >= [$box xMin] && $cut <= [$box xMax]} {
                        incr split
                        puts "flow: M7 strap of $net at x [expr {[$box xMin] / double([$block getDbUnitsPerMicron])}] um crosses a supply pin cut of [$inst getName]"
                        break
                    }
                }
            }
        }
    }
}
if {$split} {
    error "pdn: $split of $crossings M7 straps over the partitions cross a cut in their supply pins"
}
puts "flow: $crossings M7 straps over the partitions, none on one of [llength $cuts] cuts in their supply pins"

# Write the bump feed points
# Bumps stand on a 20 um array, VDD and VSS alternating like a checkerboard.
# Each feeds its net at three points on every M9 strap of that net under its
# 10 um pad. A 40 um array left 17.4% of drop at the partitions, against 2.2%.
set pitch 20.0
set pad 10.0
set die [$block getDieArea]
set width [expr {[$die xMax] / double([$block getDbUnitsPerMicron])}]
set height [expr {[$die yMax] / double([$block getDbUnitsPerMicron])}]
set micron [$block getDbUnitsPerMicron]
foreach net {VDD VSS} {
    set straps($net) {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps($net) [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
                    [expr {[$box yMin] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
            }
        }
    }
}
set points(VDD) {}
set points(VSS) {}
set bumps 0
for {set column 0} {$pitch / 2 + $column * $pitch < $width} {incr column} {
    for {set row 0} {$pitch / 2 + $row * $pitch < $height} {incr row} {
        set x [expr {$pitch / 2 + $column * $pitch}]
        set y [expr {$pitch / 2 + $row * $pitch}]
        set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        incr bumps
        foreach strap $straps($net) {
            lassign $strap strap_x low high
            if {abs($strap_x - $x) > $pad / 2} {
                continue
            }
            foreach offset {-5.0 0.0 5.0} {
                set point_y [expr {$y + $offset}]
                if {$point_y > $low && $point_y < $high} {
                    lappend points($net) [format {["M9", %.3f, %.3f]} $strap_x $point_y]
                }
            }
        }
    }
}
set sources [open $build_dir/power_sources.toml w]
puts $sources "\[power\]"
foreach net {VDD VSS} {
    puts $sources "sources.$net = \["
    puts $sources "  [join $points($net) ",\n  "],"
    puts $sources "\]"
}
close $sources
puts "flow: bumps $bumps, feed points VDD [llength $points(VDD)], VSS [llength $points(VSS)]"

save_stage 3_pdn
