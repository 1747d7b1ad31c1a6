# Kilim-DPU top, functional mode

set sdc_mode func
source constraints/kilim_dpu.sdc
