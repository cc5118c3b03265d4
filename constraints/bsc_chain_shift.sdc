# bsc_chain sign-off mode shift: 100 MHz shift clock, scan_en and scan_mode held at 1
set clk_period 10000
set scan_case 1
source constraints/bsc_chain.sdc
