set sdc_mode func
source constraints/lzd_engine.sdc
