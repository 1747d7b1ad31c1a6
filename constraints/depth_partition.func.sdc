# Depth partition, functional mode

set sdc_mode func
source constraints/depth_partition.sdc
