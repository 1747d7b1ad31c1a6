# Kilim-DPU top, scan shift mode

set sdc_mode scan_shift
source constraints/kilim_dpu.sdc
