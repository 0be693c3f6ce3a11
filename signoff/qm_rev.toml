include = ["signoff/qm.limits.toml", "signoff/qm.sources.toml", "signoff/qm.common.toml", "signoff/qm.kit_update.toml"]
design = "build/flow/rev/src/design.json"

[files]
synth = "build/flow/rev/synth.v"
def = "build/flow/rev/rev.def"
gds = "build/flow/rev/rev.gds"

[frozen]
start = "build/flow/eco/eco.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"]
reason = "revision 2 adds FREE_LOW on spare cells of the kit-update ECO's layout by rewiring alone: every cell, its place and the fill stay, and only signal wiring changes, on the signal layers that the router uses"

[[rebuilt]]
committed = "views/rev/qm.lef"
built = "build/flow/rev/handoff/qm.lef"

[[rebuilt]]
committed = "views/rev/qm_*.lib"
built = "build/flow/rev/handoff/qm_*.lib"

[[rebuilt]]
committed = "views/rev/qm_*.sdc"
built = "build/flow/rev/handoff/qm_*.sdc"

[[rebuilt]]
committed = "views/rev/qm_pins.csv"
built = "build/flow/rev/handoff/qm_pins.csv"
