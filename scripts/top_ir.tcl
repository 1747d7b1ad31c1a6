# Static drop of the top's grid with each partition's current spread over its supply vias
#
# The sign-off ir check takes each hardened partition as one sink at its centre, so that its whole current (about
# 0.26 A a rail) enters the top's grid through the two M6 straps nearest that point. In the layout the partition
# draws its current through the 476 M6 to M7 vias that join each rail of its M6 pins to the top's M7 straps. This
# check puts one sink of equal share at each of those vias, and every top cell at its own power, and feeds the grid
# at the bump points that the grid stage writes. The partition's own drop comes on top (make targets-ir adds them).
#
# Environment: ODB (the top's final database), SOURCES (the grid stage's power.sources, TOML), INSTANCE_POWER
# (the instances' power in watts, as the top's sign-off run writes it), PARTITION_W (one partition's power in
# watts), VOLTS, LIMIT_PCT and OUT (a folder for the reports). Any missing input, an unread line or a net with no
# sink or no source fails the check.

proc fail {message} {
    puts "top-ir: FAIL $message"
    exit 1
}

foreach name {ODB SOURCES INSTANCE_POWER PARTITION_W VOLTS LIMIT_PCT OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach name {ODB SOURCES INSTANCE_POWER} {
    if {![file readable $::env($name)]} {
        fail "$::env($name) cannot be read"
    }
}
file mkdir $::env(OUT)

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]

# M8 and M9 have no resistance of their own in the kit's LEF: take M7's, the thinnest of the upper layers' values
set m7 [[$tech findLayer M7] getResistance]
foreach layer {M8 M9} {
    if {[[$tech findLayer $layer] getResistance] < $m7} {
        [$tech findLayer $layer] setResistance $m7
    }
}
foreach layer {V7 V8} {
    if {[[$tech findLayer $layer] getResistance] <= 0} {
        fail "via layer $layer has no resistance"
    }
}

# Read the feed points
set sources(VDD) {}
set sources(VSS) {}
set net_name ""
set channel [open $::env(SOURCES)]
while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || $line eq "\[power\]" || $line eq "\]"} {
        continue
    }
    if {[regexp {^sources\.(\w+)\s*=\s*\[$} $line -> net_name]} {
        continue
    }
    if {[regexp {^\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\],?$} $line -> layer x y] && $net_name ne ""} {
        lappend sources($net_name) [list $layer $x $y]
        continue
    }
    fail "unread line in $::env(SOURCES): $line"
}
close $channel

# Read each instance's power
set channel [open $::env(INSTANCE_POWER)]
gets $channel header
if {[lindex [split $header "\t"] 0] ne "instance" || [lindex [split $header "\t"] end] ne "total_w"} {
    fail "unexpected header in $::env(INSTANCE_POWER): $header"
}
set power [dict create]
while {[gets $channel line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields end]]} {
        fail "unread line in $::env(INSTANCE_POWER): $line"
    }
    dict set power [lindex $fields 0] [lindex $fields end]
}
close $channel

# A sink master for each rail, with one pin on M6, written as a small LEF beside the reports
set lef [open $::env(OUT)/ir_sinks.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach net_name {VDD VSS} signal {POWER GROUND} {
    puts $lef "MACRO ir_sink_$net_name\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE 0.288 BY 0.288 ;"
    puts $lef "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $signal ;\n    PORT\n      LAYER M6 ;"
    puts $lef "        RECT 0 0 0.288 0.288 ;\n    END\n  END $net_name\nEND ir_sink_$net_name"
}
puts $lef "END LIBRARY"
close $lef
read_lef $::env(OUT)/ir_sinks.lef
foreach net_name {VDD VSS} {
    set sink_master($net_name) [[ord::get_db] findMaster ir_sink_$net_name]
    if {$sink_master($net_name) eq "NULL"} {
        fail "the sink master for $net_name was not read"
    }
}

# Find the partitions and the M6 to M7 vias over each
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "depth_partition"} {
        lappend partitions $inst
    }
}
if {[llength $partitions] == 0} {
    fail "no depth_partition instance in $::env(ODB)"
}
set sinks {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach partition $partitions {
        set box [$partition getBBox]
        set points {}
        foreach wire [$net getSWires] {
            foreach shape [$wire getWires] {
                if {![$shape isVia]} {
                    continue
                }
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getBlockVia]
                }
                set layers [lmap part [$via getBoxes] {[$part getTechLayer] getName}]
                if {"M6" ni $layers || "M7" ni $layers} {
                    continue
                }
                set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                    lappend points [list $x $y]
                }
            }
        }
        if {[llength $points] == 0} {
            fail "no M6 to M7 via of $net_name over [$partition getName]"
        }
        set share [expr {$::env(PARTITION_W) / [llength $points]}]
        set index 0
        foreach point $points {
            lassign $point x y
            set sink [odb::dbInst_create $block $sink_master($net_name) "ir_sink_[$partition getName]_${net_name}_$index"]
            $sink setLocation [expr {$x - round(0.144 * $micron)}] [expr {$y - round(0.144 * $micron)}]
            $sink setPlacementStatus FIRM
            [$sink findITerm $net_name] connect $net
            lappend sinks $sink $share
            incr index
        }
        puts [format "top-ir: %s %s over %d vias, %.3f mW each" [$partition getName] $net_name [llength $points] \
            [expr {$share * 1000.0}]]
        # The partition's own pins stay joined, and draw nothing themselves
        dict set power [$partition getName] 0.0
    }
}

# Give every instance its power
set missing 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match ir_sink_* $name]} {
        continue
    }
    if {![dict exists $power $name]} {
        incr missing
        continue
    }
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $power $name]
}
if {$missing} {
    fail "$missing instances have no power in $::env(INSTANCE_POWER)"
}
foreach {sink share} $sinks {
    set_pdnsim_inst_power -inst [$sink getName] -power $share
}

# Analyse each rail from its bump points
set result pass
set drops {}
file delete $::env(OUT)/drops.txt
foreach net_name {VDD VSS} {
    foreach other {VDD VSS} value [list $::env(VOLTS) 0] {
        set_pdnsim_net_voltage -net $other -voltage $value
    }
    if {[llength $sources($net_name)] == 0} {
        fail "no feed point of $net_name in $::env(SOURCES)"
    }
    # Each point is a source of 0.1 um on the top layer
    set vsrc $::env(OUT)/$net_name.sources.csv
    set channel [open $vsrc w]
    foreach source $sources($net_name) {
        lassign $source layer x y
        if {$layer ne "M9"} {
            fail "feed point of $net_name on $layer, not on the top layer M9"
        }
        puts $channel "$x, $y, 0.1, [expr {$net_name eq "VDD" ? $::env(VOLTS) : 0}]"
    }
    close $channel
    set file $::env(OUT)/$net_name.voltage.csv
    analyze_power_grid -net $net_name -vsrc $vsrc -voltage_file $file
    if {![file readable $file]} {
        fail "no voltage file for $net_name"
    }

    # Take the worst terminal from the voltage file
    set channel [open $file]
    gets $channel header
    set worst_drop -1.0
    set worst_place ""
    while {[gets $channel line] >= 0} {
        set fields [split $line ","]
        set voltage [lindex $fields end]
        if {![string is double -strict $voltage]} {
            fail "unread line in $file: $line"
        }
        set drop [expr {$net_name eq "VDD" ? $::env(VOLTS) - $voltage : $voltage}]
        if {$drop > $worst_drop} {
            set worst_drop $drop
            set worst_place "[lindex $fields 0] ([lindex $fields 3], [lindex $fields 4])"
        }
    }
    close $channel
    if {$worst_drop < 0} {
        fail "no terminal in $file"
    }
    set pct [expr {100.0 * $worst_drop / $::env(VOLTS)}]
    set verdict [expr {$pct <= $::env(LIMIT_PCT) ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} {
        set result FAIL
    }
    puts [format "top-ir: %s %s drop %.3f%% (%.2f mV) at %s, at most %s%%" $verdict $net_name $pct \
        [expr {$worst_drop * 1000.0}] $worst_place $::env(LIMIT_PCT)]
    lappend drops "$net_name [format %.4f $pct]"
}
set channel [open $::env(OUT)/drops.txt w]
puts $channel [join $drops "\n"]
close $channel
puts "top-ir: [string toupper $result]"
exit [expr {$result eq "pass" ? 0 : 1}]
