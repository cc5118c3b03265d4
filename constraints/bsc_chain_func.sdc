# bsc_chain sign-off mode func: scan_en and scan_mode held at 0
set clk_period 904.2
set scan_case 0
source constraints/bsc_chain.sdc
