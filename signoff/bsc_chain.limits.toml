# Chain partition (bsc_chain): limits from the specification
kind = "block"
kit = "asap7"
cells = 52000                  # ceiling: twice the 26,000 estimate

[limits]
ir_drop_pct = 0.4              # partition share of 2.4% at virus power (3% at 1.25 times)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 2.5  # each SRAM

[timing]
max_delay_ns = 0.9

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.9042             # 1,105.92 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

[[goal]]
figure = "die_area_um2"
min = 13600                    # 1:2 outline at 53% starting utilization, scan flops counted
max = 14450
