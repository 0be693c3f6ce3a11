include = ["signoff/qm.limits.toml", "signoff/qm.sources.toml", "signoff/qm.common.toml"]

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
