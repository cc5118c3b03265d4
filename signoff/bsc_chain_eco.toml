# Chain partition after the IR hot-spot ECO
include = ["signoff/bsc_chain.limits.toml", "signoff/bsc_chain.common.toml"]
design = "designs/bsc_chain.json"

[files]
synth = "build/bsc_chain/synth/bsc_chain.v"
def = "build/bsc_chain_eco/final.def"
gds = "build/bsc_chain_eco/final.gds"

# Placement is left out, because the ECO moves clock leaf buffers
# (build/bsc_chain_eco/moved_cells.txt lists them)
[frozen]
start = "build/bsc_chain/final.def"
keep = ["ports", "pins", "pin_order", "outline", "netlist", "logic"]
reason = "the ECO adds grid straps and vias and moves clock leaf buffers into free sites, on the frozen routed database"

# Worst drop at virus power at least 20% below the frozen database's 0.2405%
# (VSS, at SS)
[[goal]]
figure = "ir_drop_pct"
max = 0.1924
