# Top level: implementation settings for sign-off
include = "signoff/bsc.limits.toml"
design = "designs/bsc.json"
patience = 4

[files]
synth = "build/bsc/synth/bsc.v"
def = "build/bsc/final.def"
gds = "build/bsc/final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "bsc_chain"
lef = "build/bsc_chain/abstract/bsc_chain.lef"
gds = "build/bsc_chain/final.gds"
lib = { slow = "build/bsc_chain/abstract/bsc_chain_slow.lib", fast = "build/bsc_chain/abstract/bsc_chain_fast.lib", typical = "build/bsc_chain/abstract/bsc_chain_typical.lib" }
report = "build/signoff/bsc_chain/report.json"

[[mode]]
name = "func"
sdc = ["constraints/bsc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bsc_shift.sdc"]

# Scan pins in func and the functional budgets in shift, where the
# specification's rows name one mode only
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 10]
output_pct = [0, 10]

[[timing.port]]
name = ["fft_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["layer_*"]
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[power]
workload = "test=virus"
