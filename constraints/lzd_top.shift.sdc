set sdc_mode shift
source constraints/lzd_top.sdc
