# Partition views of the ECO layout

# Cap the thread count that the partition's settings pin, because the ECO runs beside the other back ends
rename set_thread_count set_thread_count_plain
proc set_thread_count {count} {
    set_thread_count_plain [expr {min($count, 4)}]
}

source flow/depth_partition/views.tcl
