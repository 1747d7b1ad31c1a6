# ASAP7 kit access

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM
set kit_site asap7sc7p5t
set kit_tap TAPCELL_ASAP7_75t_L
set kit_row_height 0.270
set kit_site_width 0.054

# List the Liberty files of one corner (SS, TT or FF)
proc kit_liberty {corner {flavours {L SL}} {macros {}}} {
    set files {}
    foreach flavour $flavours {
        set vt [dict get {L LVT SL SLVT R RVT} $flavour]
        foreach group {INVBUF AO OA SIMPLE} {
            lappend files {*}[glob $::kit_lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
        }
        lappend files {*}[glob $::kit_lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
    }
    foreach macro $macros {
        lappend files $::kit_lib_dir/$macro.lib
    }
    return $files
}

# List the LEF files, technology first
proc kit_lef {{flavours {L SL}} {macros {}}} {
    set files [list $::kit_dir/lef/asap7_tech_1x_201209.lef]
    foreach flavour $flavours {
        lappend files $::kit_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro $macros {
        lappend files $::kit_dir/lef/$macro.lef
    }
    return $files
}

# Read the physical and timing views
proc read_kit {corner flavours macros} {
    foreach file [kit_lef $flavours $macros] {
        read_lef $file
    }
    foreach file [kit_liberty $corner $flavours $macros] {
        read_liberty $file
    }
}

# Keep cells out of every step
# Flops, clock gates and clock buffers stay LVT, so the SLVT sequential cells are barred with the kit's congestion-prone small cells.
proc kit_dont_use {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*
        DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}
}

# Set the wire parasitics
proc kit_wires {} {
    source $::kit_dir/setRC.tcl
}

# Free the delay cells for hold repair
# The HB cells fall under the *xp* bar, yet one of them stands for several buffers on a hold path. kit_dont_use bars them again.
proc kit_free_delay_cells {} {
    unset_dont_use {HB*xp67_ASAP7_75t_L}
}
