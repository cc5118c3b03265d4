# Chain partition: the frozen design's sign-off
include = ["signoff/bsc_chain.limits.toml", "signoff/bsc_chain.common.toml"]
design = "designs/bsc_chain.json"

[files]
synth = "build/bsc_chain/synth/bsc_chain.v"
def = "build/bsc_chain/final.def"
gds = "build/bsc_chain/final.gds"
