# Depth partition, scan shift mode

set sdc_mode scan_shift
source constraints/depth_partition.sdc
