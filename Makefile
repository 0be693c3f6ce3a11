include tools/tools.mk
include tools/handoff.mk
include tools/eco.mk

BUILD := build/flow
RTL := rtl/qm_pkg.sv $(filter-out rtl/qm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := constraints/qm_func.sdc
PYTHON ?= python3

export FLOW_HOME ?= /opt/orfs/flow
export BUILD_DIR := $(BUILD)
export SDC_FILE := $(SDC)

.PHONY: equiv-release spares route-hold rev-sources revision handoff-rev views-rev signoff-rev checks-rev area-report heatmaps hold-report unit-slack signoff-eco handoff views handoff-eco views-eco check-views ci-steps seed-sweep stall-report sign-off-sources counts model synth floorplan pdn place stitch cts groute route final scan-flush reset-xcheck kit-update eco macro-views power-sources check-power-sources check-final-cells equiv-final latency signoff hold-fast picture check check-floorplan check-cells equiv early test test-checks ci ci-sources ci-layout FORCE
.DELETE_ON_ERROR:

place: $(BUILD)/place.def
stitch: $(BUILD)/stitch.def
spares: $(BUILD)/spares.def
cts: $(BUILD)/cts.def
groute: $(BUILD)/groute.def
route: $(BUILD)/route.def
route-hold: $(BUILD)/route_hold.def
final: $(BUILD)/final.gds
synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
picture: $(BUILD)/place.png
check: check-floorplan check-cells
equiv: $(BUILD)/equiv/proved

$(BUILD):
	mkdir -p $@

# stage inputs by content
# Each stage depends on a list of its inputs' hashes, rewritten only when a hash changes,
# so a stage reruns when the content of an input changes and never for its date alone.
inputs_banned := scripts/check_cell_mix.py
inputs_synth := $(RTL) $(SDC) tools/synth.tcl tools/tools.mk $(BUILD)/banned_cells.txt
inputs_setup := flow/setup.tcl $(SDC) tools/tools.mk $(BUILD)/banned_cells.txt
inputs_floorplan := $(inputs_setup) flow/floorplan.tcl flow/scan_swap.tcl views/qm_pins.csv $(BUILD)/synth.v
inputs_pdn := $(inputs_setup) flow/pdn.tcl $(BUILD)/floorplan.odb
inputs_place := $(inputs_setup) flow/place.tcl $(BUILD)/pdn.odb
inputs_stitch := $(inputs_setup) flow/scan_timing.tcl flow/stitch.tcl $(BUILD)/place.odb
inputs_spares := $(inputs_setup) flow/spares.tcl $(BUILD)/stitch.odb
inputs_cts := $(inputs_setup) flow/scan_timing.tcl flow/clock_report.tcl tools/pnr_hooks.tcl flow/cts.tcl $(BUILD)/spares.odb
inputs_groute := $(inputs_setup) flow/scan_timing.tcl flow/clock_report.tcl tools/pnr_hooks.tcl flow/groute.tcl $(BUILD)/cts.odb
inputs_route := $(inputs_setup) flow/scan_timing.tcl flow/clock_report.tcl tools/pnr_hooks.tcl flow/route.tcl $(BUILD)/groute.odb
inputs_route_hold := $(inputs_setup) flow/scan_timing.tcl flow/route_hold.tcl $(BUILD)/route.odb
inputs_final := $(BUILD)/route_hold.def
inputs_gds := scripts/gds_merge.py $(BUILD)/final.def
inputs_picture_final := flow/picture.tcl $(BUILD)/final.def
inputs_picture := flow/picture.tcl $(BUILD)/place.def
inputs_equiv := $(RTL) tools/equiv.py tools/tools.mk $(BUILD)/place.v

$(BUILD)/synth.inputs: $(BUILD)/banned_cells.txt
$(BUILD)/floorplan.inputs $(BUILD)/pdn.inputs $(BUILD)/place.inputs: $(BUILD)/banned_cells.txt
$(BUILD)/floorplan.inputs: $(BUILD)/synth.v
$(BUILD)/pdn.inputs: $(BUILD)/floorplan.odb
$(BUILD)/place.inputs: $(BUILD)/pdn.odb
$(BUILD)/stitch.inputs: $(BUILD)/place.odb
$(BUILD)/spares.inputs: $(BUILD)/stitch.odb
$(BUILD)/cts.inputs: $(BUILD)/spares.odb
$(BUILD)/groute.inputs: $(BUILD)/cts.odb
$(BUILD)/route.inputs: $(BUILD)/groute.odb
$(BUILD)/route_hold.inputs: $(BUILD)/route.odb
$(BUILD)/final.inputs: $(BUILD)/route_hold.def
$(BUILD)/gds.inputs $(BUILD)/picture_final.inputs: $(BUILD)/final.def
$(BUILD)/picture.inputs: $(BUILD)/place.def
$(BUILD)/equiv.inputs: $(BUILD)/place.v

$(BUILD)/%.inputs: FORCE | $(BUILD)
	@sha256sum $(inputs_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# run a step into its log, and show the log's end if it fails
logged = ( $(2) ) > $(BUILD)/$(1).log 2>&1 || { tail -40 $(BUILD)/$(1).log; exit 1; }

# cells that the later kit update bans, derived from the installed kit
$(BUILD)/banned_cells.txt: $(BUILD)/banned.inputs
	$(PYTHON) scripts/check_cell_mix.py --list-banned > $@

$(BUILD)/synth.v: $(BUILD)/synth.inputs
	$(call logged,synth,$(synthesize) $(BUILD) $(SDC) $(BUILD)/banned_cells.txt $(RTL))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.inputs
	$(call logged,floorplan,$(layout) flow/floorplan.tcl)

$(BUILD)/pdn.odb: $(BUILD)/pdn.inputs
	$(call logged,pdn,START_DB=$(BUILD)/floorplan.odb $(layout) flow/pdn.tcl)

$(BUILD)/place.def: $(BUILD)/place.inputs
	$(call logged,place,START_DB=$(BUILD)/pdn.odb $(layout) flow/place.tcl)

$(BUILD)/place.v $(BUILD)/place.odb: $(BUILD)/place.def ;

# scan chains by location, into the port buffers that were tied low
$(BUILD)/stitch.def: $(BUILD)/stitch.inputs
	$(call logged,stitch,START_DB=$(BUILD)/place.odb $(layout) flow/stitch.tcl)

$(BUILD)/stitch.odb: $(BUILD)/stitch.def ;

# spare cells in clusters, before the tree so that the spare flops are clocked
$(BUILD)/spares.def: $(BUILD)/spares.inputs
	$(call logged,spares,START_DB=$(BUILD)/stitch.odb $(layout) flow/spares.tcl)
	grep -E '^(spares|revision bit)' $(BUILD)/spares.log

$(BUILD)/spares.odb: $(BUILD)/spares.def ;

$(BUILD)/cts.def: $(BUILD)/cts.inputs
	$(call logged,cts,START_DB=$(BUILD)/spares.odb $(layout) flow/cts.tcl)

$(BUILD)/cts.odb: $(BUILD)/cts.def ;

$(BUILD)/groute.def: $(BUILD)/groute.inputs
	$(call logged,groute,START_DB=$(BUILD)/cts.odb $(layout) flow/groute.tcl)

$(BUILD)/groute.odb: $(BUILD)/groute.def ;

# hold repair at both corners, fill and detailed routing
$(BUILD)/route.def: $(BUILD)/route.inputs
	$(call logged,route,CORNERS="SS FF" START_DB=$(BUILD)/groute.odb $(layout) flow/route.tcl)

$(BUILD)/route.odb $(BUILD)/route.v: $(BUILD)/route.def ;

# hold repair on the routed wires, and the nets that it changes routed again
$(BUILD)/route_hold.def: $(BUILD)/route_hold.inputs
	$(call logged,route_hold,CORNERS="SS FF" START_DB=$(BUILD)/route.odb $(layout) flow/route_hold.tcl)
	grep -E '^(before|after) repair' $(BUILD)/route_hold.log

$(BUILD)/route_hold.odb $(BUILD)/route_hold.v: $(BUILD)/route_hold.def ;

# the routed design as handed off, and its stream
$(BUILD)/final.def: $(BUILD)/final.inputs
	cp $(BUILD)/route_hold.def $@
	cp $(BUILD)/route_hold.odb $(BUILD)/final.odb
	cp $(BUILD)/route_hold.v $(BUILD)/final.v

$(BUILD)/final.odb $(BUILD)/final.v: $(BUILD)/final.def ;

platform := $(FLOW_HOME)/platforms/asap7
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

merge_gds = $(KLAYOUT_PYTHON) scripts/gds_merge.py --top qm \
  --tech $(platform)/KLayout/asap7.lyt --lef $(platform)/lef/asap7_tech_1x_201209.lef \
  $(foreach lef,asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeram7_256x32 fakeregfile_128x64,--lef $(platform)/lef/$(lef).lef) \
  --gds $(platform)/gds/asap7sc7p5t_28_L_220121a.gds --gds $(platform)/gds/asap7sc7p5t_28_SL_220121a.gds \
  --black-box 'fake(ram|regfile).*'

$(BUILD)/final.gds: $(BUILD)/gds.inputs
	$(call logged,gds,$(merge_gds) --def $(BUILD)/final.def --out $@)
	tail -1 $(BUILD)/gds.log

$(BUILD)/final.png: $(BUILD)/picture_final.inputs
	$(call logged,picture_final,PICTURE_STAGE=final $(picture) flow/picture.tcl)

# the README's picture of the routed layout, half size
doc/layout.png: $(BUILD)/final.png
	@command -v convert > /dev/null || { apt-get update -qq && apt-get install -y -qq imagemagick; }
	convert $< -resize 50% $@

# hand-off views of a routed database
# The database is a parameter, so that a later layout gets the same views, for example
# make handoff HANDOFF_DB=build/flow/eco/final.odb. The views are rebuilt whenever its content
# changes, and only one layout session runs at a time.
HANDOFF_DB ?= $(BUILD)/final.odb
HANDOFF ?= $(BUILD)/handoff
HANDOFF_KIT ?=
VIEWS ?= views
handoff_log = $(patsubst $(BUILD)/%,%,$(HANDOFF))
handoff_corners := SS TT FF
handoff_modes := func shift
committed_views := qm.lef $(foreach corner,$(handoff_corners),qm_$(corner).lib) \
  $(foreach mode,$(handoff_modes),qm_$(mode).sdc) qm_pins.csv
handoff_views := $(committed_views) qm.v qm_power.v qm.gds $(foreach corner,$(handoff_corners),qm_$(corner).spef)

inputs_handoff := $(HANDOFF_DB) $(SDC) constraints/qm_shift.sdc flow/views_corner.tcl flow/views_mode.tcl \
  flow/views_abstract.tcl tools/tools.mk tools/handoff.mk \
  $(if $(HANDOFF_KIT),$(HANDOFF_KIT)/rcx_patterns.rules $(HANDOFF_KIT)/layer_rc.tcl)

# each database's views keep their own stamp, so the two sets never rebuild each other
$(HANDOFF).inputs: $(HANDOFF_DB) FORCE | $(BUILD)
	@mkdir -p $(dir $@)
	@sha256sum $(inputs_handoff) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# functional constraints without the port driver
# The timing model would count the driving cell of the clock ports into every arc.
$(HANDOFF)/view.sdc: $(SDC) | $(BUILD)
	mkdir -p $(HANDOFF)
	grep -v '^set_driving_cell' $< > $@
	! grep -n 'set_driving_cell' $@

# timing model and parasitics, one corner a session
$(HANDOFF)/qm_%.lib: $(HANDOFF).inputs $(HANDOFF)/view.sdc
	$(call logged,$(handoff_log)/$*,CORNERS=$* KIT_FOLDER=$(HANDOFF_KIT) START_DB=$(HANDOFF_DB) VIEWS_DIR=$(HANDOFF) \
	  SDC_FILE=$(HANDOFF)/view.sdc $(layout) flow/views_corner.tcl)
	$(strip_stamp) $@

$(HANDOFF)/qm_%.spef: $(HANDOFF)/qm_%.lib ;

$(HANDOFF)/qm_TT.lib: | $(HANDOFF)/qm_SS.lib
$(HANDOFF)/qm_FF.lib: | $(HANDOFF)/qm_TT.lib

# constraints of each mode as handed off, on the slow corner's parasitics
$(HANDOFF)/qm_func.sdc $(HANDOFF)/qm_shift.sdc: $(HANDOFF)/qm_%.sdc: constraints/qm_%.sdc $(HANDOFF)/qm_SS.lib
	$(call logged,$(handoff_log)/$*,MODE=$* START_DB=$(HANDOFF_DB) VIEWS_DIR=$(HANDOFF) SDC_FILE=$< \
	  $(layout) flow/views_mode.tcl)
	$(strip_stamp) $@

$(HANDOFF)/qm_func.sdc: | $(HANDOFF)/qm_FF.lib
$(HANDOFF)/qm_shift.sdc: | $(HANDOFF)/qm_func.sdc

# abstract, netlists, layout and pin order
$(HANDOFF)/qm_abstract.lef $(HANDOFF)/qm.v $(HANDOFF)/qm_power.v $(HANDOFF)/layout/qm.def $(HANDOFF)/qm_pins.csv &: \
  $(HANDOFF).inputs | $(HANDOFF)/qm_shift.sdc
	mkdir -p $(HANDOFF)
	$(call logged,$(handoff_log)/abstract,START_DB=$(HANDOFF_DB) VIEWS_DIR=$(HANDOFF) $(layout) flow/views_abstract.tcl)
	$(strip_stamp) $(HANDOFF)/qm_abstract.lef

$(HANDOFF)/qm.lef: $(HANDOFF)/qm_abstract.lef scripts/abstract_lef.py
	$(PYTHON) scripts/abstract_lef.py $< --tech $(platform)/lef/asap7_tech_1x_201209.lef --out $@

$(HANDOFF)/qm.gds: $(HANDOFF)/layout/qm.def scripts/gds_merge.py
	$(call logged,$(handoff_log)/gds,$(merge_gds) --def $< --out $@)

check-views: $(foreach view,$(handoff_views),$(HANDOFF)/$(view)) scripts/check_views.py
	$(PYTHON) scripts/check_views.py --lef $(HANDOFF)/qm.lef \
	  $(foreach corner,$(handoff_corners),--liberty $(HANDOFF)/qm_$(corner).lib) \
	  --netlist $(HANDOFF)/qm.v --power-netlist $(HANDOFF)/qm_power.v --pins $(HANDOFF)/qm_pins.csv

handoff: check-views

# the committed copies of the small views, written again from the database
views: handoff
	mkdir -p $(VIEWS)
	cp $(foreach view,$(committed_views),$(HANDOFF)/$(view)) $(VIEWS)/

# the same views of the ECO's database under the updated kit
eco_views := HANDOFF_DB=$(BUILD)/eco/eco.odb HANDOFF=$(BUILD)/eco/handoff HANDOFF_KIT=$(BUILD)/kit_update VIEWS=views/eco

handoff-eco: $(BUILD)/eco/eco.gds
	$(MAKE) handoff $(eco_views)

views-eco: $(BUILD)/eco/eco.gds
	$(MAKE) views $(eco_views)

# scan chains shifted end to end, and control outputs after reset, on the routed netlist
scan-flush: $(BUILD)/final.def
	$(PYTHON) scripts/scan_flush.py --simulator '$(simulate)' --netlist $(BUILD)/final.v \
	  --chains $(BUILD)/scan_chains.txt --work $(BUILD)/scan_flush

reset-xcheck: $(BUILD)/final.def
	$(PYTHON) scripts/reset_xcheck.py --simulator '$(simulate)' --netlist $(BUILD)/final.v \
	  --work $(BUILD)/reset_xcheck
	$(PYTHON) scripts/reset_xcheck.py --simulator '$(simulate)' --rtl design.json \
	  --work $(BUILD)/reset_xcheck_rtl

# timing and cells under the later kit update, beside the kit as installed
kit_runs := installed_SS updated_SS installed_FF updated_FF

$(BUILD)/kit_update/rcx_patterns.rules: scripts/kit_update.py scripts/check_cell_mix.py | $(BUILD)
	$(PYTHON) scripts/kit_update.py prepare $(BUILD)/kit_update

$(BUILD)/kit_update/%/timing.txt: $(BUILD)/kit_update/rcx_patterns.rules $(BUILD)/final.def flow/kit_update_timing.tcl $(SDC)
	$(call logged,kit_update_$*,START_DB=$(BUILD)/final.odb KIT_RULES=$(word 1,$(subst _, ,$*)) \
	  CORNERS=$(word 2,$(subst _, ,$*)) $(layout) flow/kit_update_timing.tcl)

kit-update: $(foreach run,$(kit_runs),$(BUILD)/kit_update/$(run)/timing.txt)
	$(PYTHON) scripts/kit_update.py report $(BUILD)/kit_update

# the kit update's ECO on the frozen routed layout, and its changes against that layout
inputs_eco := flow/eco.tcl tools/eco.mk constraints/qm_func.sdc constraints/qm_shift.sdc $(BUILD)/kit_update/rcx_patterns.rules $(BUILD)/final.def
inputs_eco_gds := scripts/gds_merge.py $(BUILD)/eco/eco.def

$(BUILD)/eco.inputs: $(BUILD)/kit_update/rcx_patterns.rules $(BUILD)/final.def
$(BUILD)/eco_gds.inputs: $(BUILD)/eco/eco.def

$(BUILD)/eco/eco.def: $(BUILD)/eco.inputs
	$(call logged,eco,START_DB=$(BUILD)/final.odb $(layout) flow/eco.tcl)
	grep -E '^(banned instances|nets rerouted|swapped|split)' $(BUILD)/eco.log

$(BUILD)/eco/eco.odb $(BUILD)/eco/eco.v $(BUILD)/eco/timing_before.txt $(BUILD)/eco/timing_after.txt: $(BUILD)/eco/eco.def ;

$(BUILD)/eco/eco.gds: $(BUILD)/eco_gds.inputs
	$(call logged,eco_gds,$(merge_gds) --def $(BUILD)/eco/eco.def --out $@)
	tail -1 $(BUILD)/eco_gds.log

eco: $(BUILD)/eco/eco.gds
	paste $(BUILD)/eco/timing_before.txt $(BUILD)/eco/timing_after.txt
	$(PYTHON) scripts/compare_eco.py $(BUILD)/final.def $(BUILD)/eco/eco.def --banned $(BUILD)/kit_update/banned_cells.txt

# memory views without their power, which the sign-off's macro power states instead
macro_views := $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeregfile_128x64,$(BUILD)/macro_views/$(macro).lib)

$(macro_views) &: scripts/macro_views.py | $(BUILD)
	$(PYTHON) scripts/macro_views.py $(BUILD)/macro_views

macro-views: $(macro_views)

# supply feed points at the bump pitch, written from the final layout and held to it
power-sources: $(BUILD)/final.def
	$(PYTHON) scripts/power_sources.py $< --write signoff/qm.sources.toml

check-power-sources: $(BUILD)/final.def
	$(PYTHON) scripts/power_sources.py $< --check signoff/qm.sources.toml

# cell mix of the routed layout
check-final-cells: $(BUILD)/final.def
	$(PYTHON) scripts/check_cell_mix.py --banned $(BUILD)/banned_cells.txt $(BUILD)/final.def

# latency figures of the last sign-off run's bench logs
latency:
	$(PYTHON) scripts/bench_latency.py build/signoff/qm/bench/run.test=*.log

# the whole sign-off of the routed layout, and the project's own checks of it
# The sign-off's cores are set apart from the layout's threads, which pin the layout.
SIGNOFF_JOBS ?= $(THREADS)

# The hand-off views come first, since sign-off compares the committed ones with them.
# The checks run even when the sign-off run fails, and the target fails if either did.
signoff: $(BUILD)/final.gds macro-views check-power-sources $(foreach view,$(committed_views),$(HANDOFF)/$(view))
	status=0; \
	signoff run signoff/qm.toml -j $(SIGNOFF_JOBS) --record || status=1; \
	$(MAKE) -k equiv-final scan-flush reset-xcheck kit-update check-floorplan check-final-cells check-views latency || status=1; \
	$(MAKE) signoff-eco || status=1; \
	exit $$status

# the kit-update ECO on the routed layout, its views, its change count and its own sign-off
signoff-eco: macro-views
	status=0; \
	$(MAKE) eco views-eco || status=1; \
	signoff run signoff/qm_eco.toml -j $(SIGNOFF_JOBS) --record || status=1; \
	exit $$status

# hold at the fast corner, in a session of its own
hold-fast: $(BUILD)/groute.def
	$(call logged,hold_fast,START_DB=$(BUILD)/groute.odb $(layout) flow/hold_fast.tcl)
	tail -4 $(BUILD)/hold_fast.log

# worst setup slack of each unit at placement and at global route, outside CI
unit-slack: $(BUILD)/groute.def
	$(call logged,unit_slack_place,START_DB=$(BUILD)/place.odb SLACK_STAGE=place $(layout) flow/unit_slack.tcl)
	$(call logged,unit_slack_groute,START_DB=$(BUILD)/groute.odb SLACK_STAGE=groute $(layout) flow/unit_slack.tcl)
	cat $(BUILD)/place_unit_slack.txt $(BUILD)/groute_unit_slack.txt

# hold buffers of the routed design by the kind of path they sit on, outside CI
hold-report: $(BUILD)/route.def
	$(call logged,hold_report,START_DB=$(BUILD)/route.odb $(layout) flow/hold_report.tcl)
	cat $(BUILD)/route_hold_buffers.txt

# placement density and routing congestion of the global route, outside CI
heatmaps: $(BUILD)/groute.def
	$(call logged,heatmaps,$(picture) flow/heatmaps.tcl)

$(BUILD)/place.png: $(BUILD)/picture.inputs
	$(call logged,picture,$(picture) flow/picture.tcl)

# cells by unit, with the units kept apart for the count alone
counts: $(BUILD)/banned_cells.txt
	$(call logged,counts,$(count_units) $(BUILD) $(SDC) $(BUILD)/banned_cells.txt $(RTL))
	@grep -E '^=== |cells$$' $(BUILD)/unit_counts.txt | paste - - | awk '{print $$2, $$4}'

# standard-cell area by unit and class, and the cells that the layout adds, outside CI
area-report: counts $(BUILD)/final.def
	$(PYTHON) scripts/area_report.py --synth $(BUILD)/synth.v --units $(BUILD)/unit_counts.v \
	  --placed $(BUILD)/place.def --final $(BUILD)/final.v

check-floorplan: $(BUILD)/place.def $(BUILD)/synth.v $(BUILD)/spares.def
	$(PYTHON) scripts/check_floorplan.py $(BUILD)/place.def --netlist $(BUILD)/synth.v --spares $(BUILD)/spares.def

check-cells: $(BUILD)/synth.v $(BUILD)/place.def
	$(PYTHON) scripts/check_cell_mix.py --banned $(BUILD)/banned_cells.txt $(BUILD)/synth.v
	$(PYTHON) scripts/check_cell_mix.py --banned $(BUILD)/banned_cells.txt $(BUILD)/place.def

# the placed netlist against the RTL, with scan held off
# The scan outputs are tied off until the chains are stitched, so they are left out of both.
$(BUILD)/equiv/proved: $(BUILD)/equiv.inputs
	$(call logged,equiv,$(prove_equal) --folder $(BUILD)/equiv --netlist $(BUILD)/place.v \
	  --stages $(BUILD)/synth_stages --top qm --clock core_clk --clock reg_clk \
	  --hold scan_en=0 --added-output scan_out $(RTL))
	tail -1 $(BUILD)/equiv.log
	touch $@

# the routed netlist against the RTL, with the chains stitched and scan held off
$(BUILD)/equiv_final/proved: $(BUILD)/final.def
	$(call logged,equiv_final,$(prove_equal) --folder $(BUILD)/equiv_final --netlist $(BUILD)/final.v \
	  --stages $(BUILD)/synth_stages --top qm --clock core_clk --clock reg_clk \
	  --hold scan_en=0 --added-output scan_out $(RTL))
	tail -1 $(BUILD)/equiv_final.log
	touch $@

equiv-final: $(BUILD)/equiv_final/proved

# the base's placed netlist against release 1.3's RTL, outside CI
# With the placed netlist proved equal to this release's RTL (make equiv), this proves the
# two releases' RTL equal.
RELEASE_13 := 389e44c
rtl_13 = $(BUILD)/rtl_13/rtl/qm_pkg.sv $(filter-out %/qm_pkg.sv,$(sort $(wildcard $(BUILD)/rtl_13/rtl/*.sv)))

$(BUILD)/rtl_13/stamp: | $(BUILD)
	rm -rf $(BUILD)/rtl_13
	mkdir -p $(BUILD)/rtl_13
	git archive $(RELEASE_13) rtl | tar -x -C $(BUILD)/rtl_13
	touch $@

$(BUILD)/equiv_13/proved: $(BUILD)/place.v tools/equiv.py tools/tools.mk $(BUILD)/rtl_13/stamp
	$(call logged,equiv_13,$(prove_equal) --folder $(BUILD)/equiv_13 --netlist $(BUILD)/place.v \
	  --stages $(BUILD)/synth_stages --top qm --clock core_clk --clock reg_clk \
	  --hold scan_en=0 --added-output scan_out $(rtl_13))
	tail -1 $(BUILD)/equiv_13.log
	touch $@

equiv-release: $(BUILD)/equiv_13/proved $(BUILD)/equiv/proved

# constraints and taps of the placed design at every corner and mode
early: $(BUILD)/place.def macro-views
	signoff run signoff/qm.toml -j $(THREADS) --early $(BUILD)/place.def --out $(BUILD)/signoff/qm_early

# protocol models, outside CI
model:
	@command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	bash model/run_models.sh

# every bench run from twenty seeds, on a bench built as the sign-off command builds it
# Seeds 2, 6, 7 and 9 once failed and stay in the list whatever the range.
SWEEP_SEEDS := 1-20
SWEEP_KEPT_SEEDS := 2,6,7,9
SWEEP_JOBS := 4

seed-sweep:
	$(PYTHON) scripts/seed_sweep.py --seeds $(SWEEP_SEEDS),$(SWEEP_KEPT_SEEDS) --jobs $(SWEEP_JOBS) \
	  --build-threads $(SWEEP_JOBS) --work $(BUILD)/seed_sweep

# stall causes of the workload and shallow runs by seed, from a probe bound into the head side, outside CI
stall-report:
	$(PYTHON) scripts/stall_report.py --seeds 1-16 --jobs $(SWEEP_JOBS) --build-threads $(SWEEP_JOBS) \
	  --work $(BUILD)/stall_report

test-checks:
	$(PYTHON) -m unittest -v tests/test_check_scripts.py

test:
	$(PYTHON) -m pytest -q tests

# continuous integration in two lanes side by side, each stopping at its first failure
# The lanes share no built file but the memory views, which are made first.
ci_sources := test-checks test sign-off-sources seed-sweep
ci_layout := place check equiv early
ci_steps := $(ci_sources) $(ci_layout)

ci-steps:
	@printf '%s\n' $(ci_steps)

# the sign-off command on the sources alone
sign-off-sources: macro-views
	signoff run signoff/qm.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/qm_sources

ci: macro-views
	$(MAKE) -j2 --output-sync=line ci-sources ci-layout

ci-sources ci-layout:
	for step in $(ci_$(subst ci-,,$@)); do $(MAKE) $$step || exit 1; done

# metal-only revision 2, outside make signoff: the patched RTL and bench, in a copy under the build folder
REV := $(BUILD)/rev
rev_patches := $(sort $(wildcard eco/*.patch))
rev_rtl = $(patsubst rtl/%,$(REV)/src/rtl/%,$(RTL))

$(REV)/src/design.json: design.json $(RTL) tb/qm_tb.sv $(rev_patches) scripts/revision_sources.py | $(BUILD)
	$(PYTHON) scripts/revision_sources.py --out $(REV)/src $(foreach patch,$(rev_patches),--patch $(patch))

rev-sources: $(REV)/src/design.json

# the revision's RTL synthesized, which its equivalence runs against
$(REV)/synth.v: $(REV)/src/design.json tools/synth.tcl tools/tools.mk $(BUILD)/banned_cells.txt
	$(call logged,rev/synth,$(synthesize) $(REV) $(SDC) $(BUILD)/banned_cells.txt $(rev_rtl))

# the revision on the kit-update ECO's routed database, in metal alone
inputs_rev := flow/revision.tcl constraints/qm_func.sdc constraints/qm_shift.sdc $(BUILD)/kit_update/rcx_patterns.rules $(BUILD)/eco/eco.def
inputs_rev_gds := scripts/gds_merge.py $(REV)/rev.def

$(BUILD)/rev.inputs: $(BUILD)/kit_update/rcx_patterns.rules $(BUILD)/eco/eco.def
$(BUILD)/rev_gds.inputs: $(REV)/rev.def

$(REV)/rev.def: $(BUILD)/rev.inputs
	mkdir -p $(REV)
	$(call logged,rev/layout,START_DB=$(BUILD)/eco/eco.odb $(layout) flow/revision.tcl)
	grep -E '^(spares (used|left)|cells rewired|nets rerouted|target)' $(BUILD)/rev/layout.log

$(REV)/rev.odb $(REV)/rev.v $(REV)/timing.txt: $(REV)/rev.def ;

$(REV)/rev.gds: $(BUILD)/rev_gds.inputs
	$(call logged,rev/gds,$(merge_gds) --def $(REV)/rev.def --out $@)
	tail -1 $(REV)/gds.log

revision: $(REV)/rev.gds $(REV)/synth.v
	cat $(REV)/timing.txt

# the revision's rerouted nets over the cells, half size, beside the layout picture
$(REV)/rev_nets.png: $(REV)/rev.def flow/picture.tcl
	$(call logged,rev/picture,PICTURE_STAGE=rev/rev PICTURE_NETS=$(REV)/rerouted_nets.txt $(picture) flow/picture.tcl)

doc/revision.png: $(REV)/rev_nets.png
	@command -v convert > /dev/null || { apt-get update -qq && apt-get install -y -qq imagemagick; }
	convert $< -resize 50% $@

# the same views of the revision's database under the updated kit
rev_views := HANDOFF_DB=$(REV)/rev.odb HANDOFF=$(REV)/handoff HANDOFF_KIT=$(BUILD)/kit_update VIEWS=views/rev

handoff-rev: $(REV)/rev.gds
	$(MAKE) handoff $(rev_views)

views-rev: $(REV)/rev.gds
	$(MAKE) views $(rev_views)

# the project's own checks on the revision: scan, reset, floorplan, cells, views and latency
checks-rev: $(REV)/rev.gds $(REV)/synth.v
	status=0; \
	$(PYTHON) scripts/scan_flush.py --simulator '$(simulate)' --netlist $(REV)/rev.v \
	  --chains $(BUILD)/scan_chains.txt --work $(REV)/scan_flush || status=1; \
	$(PYTHON) scripts/reset_xcheck.py --simulator '$(simulate)' --netlist $(REV)/rev.v \
	  --work $(REV)/reset_xcheck || status=1; \
	$(PYTHON) scripts/check_floorplan.py $(REV)/rev.def --netlist $(BUILD)/synth.v --spares $(BUILD)/spares.def || status=1; \
	$(PYTHON) scripts/check_cell_mix.py --banned $(BUILD)/kit_update/banned_cells.txt $(REV)/rev.def || status=1; \
	$(MAKE) check-views $(rev_views) || status=1; \
	$(PYTHON) scripts/bench_latency.py build/signoff/qm_rev/bench/run.test=*.log || status=1; \
	exit $$status

signoff-rev: macro-views
	status=0; \
	$(MAKE) revision views-rev || status=1; \
	signoff run signoff/qm_rev.toml -j $(SIGNOFF_JOBS) --record || status=1; \
	$(MAKE) checks-rev || status=1; \
	exit $$status

