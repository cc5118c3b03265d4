# Top level after the IR hot-spot ECO, assembled with the partition's ECO
include = ["signoff/bsc.limits.toml", "signoff/bsc.common.toml"]
design = "designs/bsc.json"
patience = 4

[files]
synth = "build/bsc/synth/bsc.v"
def = "build/bsc_eco/final.def"
gds = "build/bsc_eco/final.gds"

[[macro]]
name = "bsc_chain"
lef = "build/bsc_chain_eco/abstract/bsc_chain.lef"
gds = "build/bsc_chain_eco/final.gds"
lib = { slow = "build/bsc_chain_eco/abstract/bsc_chain_slow.lib", fast = "build/bsc_chain_eco/abstract/bsc_chain_fast.lib", typical = "build/bsc_chain_eco/abstract/bsc_chain_typical.lib" }
report = "build/signoff/bsc_chain_eco/report.json"

# Placement is left out, because the ECO may move clock leaf buffers
# (build/bsc_eco/moved_cells.txt lists them)
[frozen]
start = "build/bsc/final.def"
keep = ["ports", "pins", "pin_order", "outline", "netlist", "logic"]
reason = "the ECO adds grid straps and vias and may move clock leaf buffers into free sites, on the frozen routed database"

# Worst drop at virus power at least 20% below the frozen database's 1.6346%
# (VDD, at SS)
[[goal]]
figure = "ir_drop_pct"
max = 1.3076
