# bsc sign-off mode shift: both clocks shift at 100 MHz, scan_en and scan_mode held at 1
set clk_period 10000
set reg_clk_period 10000
set scan_case 1
source constraints/bsc.sdc
