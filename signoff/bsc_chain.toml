# Chain partition: the frozen design's sign-off
include = ["signoff/bsc_chain.limits.toml", "signoff/bsc_chain.common.toml"]
design = "designs/bsc_chain.json"

# The metal revision signs off release 1.2's partition, rebuilt from its own
# commit: -D layout=build/base/src/build
[vars]
layout = "build"

[files]
synth = "$layout/bsc_chain/synth/bsc_chain.v"
def = "$layout/bsc_chain/final.def"
gds = "$layout/bsc_chain/final.gds"
