# Chain partition: sign-off settings shared by the frozen design and its ECO

[[macro]]
name = "fakeram_256x64"
# Run-time copy without internal and leakage power, so that each SRAM counts
# exactly the 2.5 mW of the limits
lib = "build/views/fakeram_256x64_power.lib"

[[mode]]
name = "func"
sdc = ["constraints/bsc_chain_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bsc_chain_shift.sdc"]

# Port budgets of the partition, as shares of the period outside it
[[timing.port]]
name = ["in_*", "sol_sel", "sol_req", "sol_write", "sol_addr*", "sol_wdata*"]
input_pct = [0, 60]

[[timing.port]]
name = ["out_data*"]
output_pct = [0, 60]

[[timing.port]]
name = ["sol_rdata*"]
output_pct = [0, 70]

[[timing.port]]
name = ["rst_n"]
input_pct = [0, 50]

[[timing.port]]
name = ["scan_*"]
input_pct = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, stitched after global placement and stitched again in the order of the clock tree"

[power]
workload = "test=virus"
corner = "SS"
