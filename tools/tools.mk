THREADS ?= 8

# synthesis
synthesize = gatesyn tools/synth.tcl
count_units = gatesyn tools/unit_counts.tcl

# place and route, OpenROAD's commands
layout = laypnr -threads $(THREADS) -no_init -exit

# pictures, since the router draws none
picture = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_init -no_splash -exit

# equivalence of the placed netlist and the RTL, held to fifteen minutes
prove_equal = $(PYTHON) tools/equiv.py --threads $(THREADS) --budget 900

# the tree's skew bound, an option of laypnr's own tree builder
export CLOCK_TREE_OPTIONS := -max_skew 50

# commands that the flow's scripts take from OpenSTA, where laypnr names them otherwise
export PNR_HOOKS := tools/pnr_hooks.tcl

# netlist and four-state simulation, with {top} and {files} filled in by the scripts
SIM_THREADS ?= 4
simulate = poppy sim -nospecify --threads $(SIM_THREADS) --top {top} -f {files}
