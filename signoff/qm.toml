include = ["signoff/qm.limits.toml", "signoff/qm.sources.toml", "signoff/qm.common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[rebuilt]]
committed = "views/qm.lef"
built = "build/flow/handoff/qm.lef"

[[rebuilt]]
committed = "views/qm_*.lib"
built = "build/flow/handoff/qm_*.lib"

[[rebuilt]]
committed = "views/qm_*.sdc"
built = "build/flow/handoff/qm_*.sdc"

[[rebuilt]]
committed = "views/qm_pins.csv"
built = "build/flow/handoff/qm_pins.csv"
