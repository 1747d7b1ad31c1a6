# Write the netlist of a final database
# The hand-off netlist holds every cell with a function, and leaves out fill and tap cells, which have none. With
# NETLIST_PHYSICAL set to 1 they stay in, for a comparison with the layout, which holds them.

read_db $::env(BUILD_DIR)/final.odb
set out $::env(NETLIST_OUT)
set physical {}
if {!([info exists ::env(NETLIST_PHYSICAL)] && $::env(NETLIST_PHYSICAL))} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
            lappend physical [[$inst getMaster] getName]
        }
    }
}
if {[llength $physical]} {
    write_verilog -remove_cells [lsort -unique $physical] $out
} else {
    write_verilog $out
}
puts "flow: wrote $out"
