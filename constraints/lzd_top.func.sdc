set sdc_mode func
source constraints/lzd_top.sdc
