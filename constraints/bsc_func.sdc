# bsc sign-off mode func: scan_en and scan_mode held at 0
set clk_period 904.2
set reg_clk_period 8138.0
set scan_case 0
source constraints/bsc.sdc
