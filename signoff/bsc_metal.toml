# Top level, metal revision 0x02: release 1.2's top after its IR ECO, with
# the STATUS.core_reset fix and the new revision byte in spare cells and new
# wires only
include = ["signoff/bsc.limits.toml", "signoff/bsc.common.toml"]
design = "designs/bsc.json"
patience = 4

[vars]
base = "build/base/src/build"

[files]
synth = "build/bsc_metal/synth/bsc.v"
def = "build/bsc_metal/final.def"
gds = "build/bsc_metal/final.gds"

[[macro]]
name = "bsc_chain"
lef = "$base/bsc_chain_eco/abstract/bsc_chain.lef"
gds = "$base/bsc_chain_eco/final.gds"
lib = { slow = "$base/bsc_chain_eco/abstract/bsc_chain_slow.lib", fast = "$base/bsc_chain_eco/abstract/bsc_chain_fast.lib", typical = "$base/bsc_chain_eco/abstract/bsc_chain_typical.lib" }
report = "build/signoff/bsc_chain_eco/report.json"

# Every layer from V4 up is held: the change is on M1 to M4 and V1 to V3
[frozen]
start = "$base/bsc_eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only revision: spare cells are rewired and tie cells swapped, and only the changed nets are routed again, on M1 to M4"

# The IR ECO's goal stands: worst drop at virus power at least 20% below the
# frozen top's 1.5224%
[[goal]]
figure = "ir_drop_pct"
max = 1.2179
