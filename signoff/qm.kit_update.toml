# the updated kit: Liberty without the banned cells, capacitance raised on M1 to M7
[[corner]]
name = "SS"
lib = ["build/flow/kit_update/lib/SS/*.lib"]
rcx = "build/flow/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = ["build/flow/kit_update/lib/TT/*.lib"]
rcx = "build/flow/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = ["build/flow/kit_update/lib/FF/*.lib"]
rcx = "build/flow/kit_update/rcx_patterns.rules"
