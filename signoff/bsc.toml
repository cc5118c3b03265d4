# Top level: the frozen design's sign-off
include = ["signoff/bsc.limits.toml", "signoff/bsc.common.toml"]
design = "designs/bsc.json"
patience = 4

[files]
synth = "build/bsc/synth/bsc.v"
def = "build/bsc/final.def"
gds = "build/bsc/final.gds"

[[macro]]
name = "bsc_chain"
lef = "build/bsc_chain/abstract/bsc_chain.lef"
gds = "build/bsc_chain/final.gds"
lib = { slow = "build/bsc_chain/abstract/bsc_chain_slow.lib", fast = "build/bsc_chain/abstract/bsc_chain_fast.lib", typical = "build/bsc_chain/abstract/bsc_chain_typical.lib" }
report = "build/signoff/bsc_chain/report.json"
