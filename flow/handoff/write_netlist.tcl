# Write the netlist of a final database for hand-off
# The netlist holds every cell with a function; fill and tap cells, which have none, are left out.

read_db $::env(BUILD_DIR)/final.odb
set out $::env(NETLIST_OUT)
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
        lappend physical [[$inst getMaster] getName]
    }
}
write_verilog -remove_cells [lsort -unique $physical] $out
puts "flow: wrote $out"
