# Synthesis again, keeping the inner stages

# Run the project's synthesis script with its netlist written to the check
# folder and the stages kept as guides for the equivalence job. The same
# inputs give the same netlist, so it must match the level's own netlist.
rename synthesize synthesize_plain
proc synthesize {args} {
    synthesize_plain {*}$args -stages $::env(STAGES_DIR)
}

# Keep within the checks' thread budget
rename set_thread_count set_thread_count_plain
proc set_thread_count {count} {
    set_thread_count_plain [expr {min($count, $::env(CHECK_THREADS))}]
}

source tools/synth.tcl
