set sdc_mode shift
source constraints/lzd_engine.sdc
