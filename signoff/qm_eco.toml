include = ["signoff/qm.limits.toml", "signoff/qm.sources.toml", "signoff/qm.common.toml", "signoff/qm.kit_update.toml"]
design = "design.json"

[files]
synth = "build/flow/synth.v"
def = "build/flow/eco/eco.def"
gds = "build/flow/eco/eco.gds"

[frozen]
start = "build/flow/final.def"
keep = ["outline", "pins", "pin_order", "ports", "logic"]
reason = "the kit update is met on the routed layout by swapping banned cells and by sizing and buffering, and this layout holds no banned cell, so the die, its pins and ports and the logic stay as handed off; a banned AOI or OAI stack split into gates would change the logic's structure, and logic would then leave this list"

[[rebuilt]]
committed = "views/eco/qm.lef"
built = "build/flow/eco/handoff/qm.lef"

[[rebuilt]]
committed = "views/eco/qm_*.lib"
built = "build/flow/eco/handoff/qm_*.lib"

[[rebuilt]]
committed = "views/eco/qm_*.sdc"
built = "build/flow/eco/handoff/qm_*.sdc"

[[rebuilt]]
committed = "views/eco/qm_pins.csv"
built = "build/flow/eco/handoff/qm_pins.csv"
