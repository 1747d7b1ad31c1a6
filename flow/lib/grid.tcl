# Power grid shapes that the deck judges more strictly than the router

# Give every generated via from BOTTOM to TOP a pad on BOTTOM whose height is an odd multiple of the layer's width
# The grid generator draws the whole crossing of a strap and a memory's supply bar as the via's lower pad. On the
# memories' 0.096 um M4 bars that pad is four widths high, which the deck's M4.W.3 forbids for a horizontal M4 shape
# (the memories' own layout is empty, so nothing merges with it). One row of cuts with a pad of three widths, inside
# the bar, is legal.
proc odd_via_pads {bottom top} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set width [[$tech findLayer $bottom] getWidth]
    set changed 0
    foreach via [$block getVias] {
        if {![$via hasParams]} {
            continue
        }
        set params [$via getViaParams]
        if {[[$params getBottomLayer] getName] ne $bottom || [[$params getTopLayer] getName] ne $top} {
            continue
        }
        set cut [$params getYCutSize]
        set rows [$params getNumCutRows]
        set height [expr {$rows * $cut + ($rows - 1) * [$params getYCutSpacing] + 2 * [$params getYBottomEnclosure]}]
        if {$height % $width != 0 || ($height / $width) % 2 != 0} {
            continue
        }
        set odd [expr {$height / $width - 1}]
        set enclosure [expr {($odd * $width - $cut) / 2}]
        if {$enclosure < 0} {
            error "grid: via [$via getName] has no odd pad height above its cut"
        }
        $params setNumCutRows 1
        $params setYBottomEnclosure $enclosure
        $params setYTopEnclosure 0
        $via setViaParams $params
        puts "flow: via [$via getName] now has one row of cuts and a $bottom pad [expr {$odd * $width}] high"
        incr changed
    }
    return $changed
}

# Remove the supply vias from BOTTOM to TOP that lie within DISTANCE of a macro's side edge
# A narrow M5 strap that crosses the memories' M4 supply bars at their ends puts a via pad 84 nm from the memory's
# edge, 37 nm from the end of the router's wire on the memory's signal pin beside it. The router allows that; the
# deck's M4.S.2 asks for 40 nm. The bars keep their other straps' vias.
proc remove_vias_at_macro_edges {bottom top distance} {
    set block [ord::get_db_block]
    set distance [ord::microns_to_dbu $distance]
    set edges {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend edges [$inst getBBox]
        }
    }
    set removed 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    continue
                }
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layers [lsort [lmap shape [$via getBoxes] {[$shape getTechLayer] getName}]]
                if {[lsearch $layers $bottom] < 0 || [lsearch $layers $top] < 0} {
                    continue
                }
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                foreach edge $edges {
                    if {$y < [$edge yMin] || $y > [$edge yMax]} {
                        continue
                    }
                    if {abs($x - [$edge xMin]) < $distance || abs($x - [$edge xMax]) < $distance} {
                        odb::dbSBox_destroy $box
                        incr removed
                        break
                    }
                }
            }
        }
    }
    puts "flow: removed $removed $bottom to $top supply vias beside the macros' edges"
    return $removed
}
