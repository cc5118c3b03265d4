# Top level (bsc): limits from the specification
kind = "block"
kit = "asap7"
cells = 32000                  # ceiling: twice the top's own 16,000 estimate

[limits]
ir_drop_pct = 2.0              # top share of 2.4% at virus power (3% at 1.25 times)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.9

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.9042             # 1,105.92 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 8.138              # 122.88 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["fft_*"]
modes = ["func"]
input_ns = [0.0, 0.45]         # from the abutting FFT
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["layer_*"]
modes = ["func"]
input_ns = [0.0, 0.36]         # to and from the equalizer
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 3.7]          # register port
output_ns = [0.0, 3.7]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]          # tester, 40% of the shift period
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_subcarriers_per_kcycle"
min = 1000                     # one subcarrier of every chain per clock

[[goal]]
figure = "bench_latency_cycles"
max = 15                       # FFT pins to layer outputs

[[goal]]
figure = "bench_commit_boundaries"
max = 2                        # new weights by the second symbol boundary

[[goal]]
figure = "die_area_um2"
max = 161000                   # eight partitions at their outline, 10 um channels, spine of at most 40 um
