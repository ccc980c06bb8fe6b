# Damped-feedback ECO revision

# The base files stay as they are, so that make rebuilds the base revision. Each part
# of the ECO is a patch applied to a fresh copy under build/eco.
ECO_DIR := build/eco
ECO_PARTS := rtl model tb
ECO_CONFIG := signoff/corvo_jd_eco.toml
ECO_DESIGN := designs/corvo_jd_eco.json
ECO_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

.PHONY: eco-sources $(addprefix eco-,$(ECO_PARTS)) eco-model-test eco-synth ci-eco ci-eco-function

eco-sources: $(addprefix eco-,$(ECO_PARTS))

# copy a part and apply its patch; a hunk that does not apply stops the build
$(addprefix eco-,$(ECO_PARTS)): eco-%:
	rm -rf $(ECO_DIR)/$*
	mkdir -p $(ECO_DIR)
	cp -r $* $(ECO_DIR)/$*
	patch -p1 -s -d $(ECO_DIR) --no-backup-if-mismatch -r - < eco/$*.patch
	@echo "eco: $(ECO_DIR)/$* patched with eco/$*.patch"

eco-model-test: eco-model
	$(PYTHON) $(ECO_DIR)/model/test_model.py

# synthesis of the ECO revision's RTL in its own build folder
eco-synth: eco-rtl
	$(MAKE) BUILD_DIR=$(ECO_DIR)/flow RTL_FILES="$(ECO_RTL_FILES)" $(ECO_DIR)/flow/1_synth.v

# continuous integration of the ECO revision
ci-eco: eco-model-test
	$(MAKE) eco-rtl eco-tb
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench -j $(NUM_THREADS) --out build/signoff/ci_eco

ci-eco-function: eco-sources
	$(SIGNOFF) run $(ECO_CONFIG) --only mutants,coverage -j $(NUM_THREADS) --out build/signoff/ci_eco_function

# cells of the ECO logic, mapped once
ECO_LOGIC_DIR := $(ECO_DIR)/flow/logic
export ECO_LOGIC_DIR

$(ECO_LOGIC_DIR)/.done: eco/damp_logic.v eco/damp_synth.tcl flow/config.mk
	@mkdir -p $(ECO_DIR)/flow/logs
	$(YOSYS) -c eco/damp_synth.tcl -l $(ECO_DIR)/flow/logs/eco_logic.log > /dev/null
	@grep -H 'cells$$' $(ECO_LOGIC_DIR)/*.stat
	touch $@

eco-logic: $(ECO_LOGIC_DIR)/.done

# layout of the ECO revision on the base revision's final database
ECO_FLOW := $(ECO_DIR)/flow
ECO_BASE := $(B)
ECO_DAMP_LIMIT := 300
# the loop's setup margin for the ECO's own sizing, and the base cells that it may resize
# Each base cell that the loop sizing resizes also moves and counts twice. On
# N2's base two such gates took the stage to 301 cells against 300 (run N6);
# with none the loop reached +0.285 ns on the estimate after legalization.
ECO_LOOP_MARGIN_NS := 0.3
# the setup margin to which the new cells alone are sized, free of the limit
ECO_NEW_CELL_MARGIN_NS := 0.3
# a new driver is sized up where the global route's estimate puts a load's slew over this
ECO_GROUTE_SLEW_NS := 0.75
ECO_LOOP_BASE_CELLS := 0
# The layout stage and its sizing round run on a fixed number of threads,
# whatever NUM_THREADS is, since the global and detailed routes differ with
# it: at 6 threads run DF20 repeated DF19's stage line for line.
ECO_THREADS := 6
# the sizing round on the routed layout's own extraction: the slew to which a
# new driver is stepped up, and the setup margin to which the new cells are sized
ECO_POST_SLEW_NS := 0.7
ECO_POST_MARGIN_NS := 0.1
# how far from its place a resized new cell may go to find room for its size
# Within 20 um three new drivers of run N8E found no room for their next size
# and stayed over the slew limit, one of them at 1.06 ns.
ECO_POST_REACH_UM := 40
# base cells of the worst setup path sized in place with the cells that the
# limit leaves, up to this setup margin, and with hold kept at this or above
ECO_POST_BASE_MARGIN_NS := 0.02
ECO_POST_BASE_HOLD_NS := 0.025
ECO_POST_BASE_TRIES := 8
ECO_LAYOUT_SCRIPTS := eco/damp_eco.py eco/damp_stage.py eco/damp_netlist.py flow/load_corners.tcl flow/wire_rc.tcl flow/reports.tcl flow/extract.tcl
ECO_DAMP_ENV = BUILD_DIR=$(ECO_FLOW) ECO_BASE_DIR=$(ECO_BASE) ECO_DAMP_LIMIT=$(ECO_DAMP_LIMIT) \
	ECO_LOOP_MARGIN_NS=$(ECO_LOOP_MARGIN_NS) ECO_LOOP_BASE_CELLS=$(ECO_LOOP_BASE_CELLS) ECO_NEW_CELL_MARGIN_NS=$(ECO_NEW_CELL_MARGIN_NS) ECO_GROUTE_SLEW_NS=$(ECO_GROUTE_SLEW_NS) \
	ECO_POST_SLEW_NS=$(ECO_POST_SLEW_NS) ECO_POST_MARGIN_NS=$(ECO_POST_MARGIN_NS) ECO_POST_REACH_UM=$(ECO_POST_REACH_UM) \
	ECO_POST_BASE_MARGIN_NS=$(ECO_POST_BASE_MARGIN_NS) ECO_POST_BASE_HOLD_NS=$(ECO_POST_BASE_HOLD_NS) ECO_POST_BASE_TRIES=$(ECO_POST_BASE_TRIES)

.PHONY: eco-logic eco-layout eco-views eco-trial

$(ECO_FLOW)/stamps/layout.hash: $(ECO_BASE)/9_final.gds FORCE
	$(call stamp,$(ECO_BASE)/9_final.odb $(foreach c,$(CORNERS),$(ECO_BASE)/9_final_$(c).spef) $(ECO_BASE)/reports/scan_chains.json eco/damp_logic.v eco/damp_synth.tcl $(ECO_LAYOUT_SCRIPTS) $(FUNC_SDC) constraints/corvo_jd_common.sdc $(EXTRACTION_RULES),$(ECO_DAMP_LIMIT) $(ECO_LOOP_MARGIN_NS) $(ECO_LOOP_BASE_CELLS) $(ECO_NEW_CELL_MARGIN_NS) $(ECO_GROUTE_SLEW_NS) $(ECO_THREADS) $(CORNERS) $(VIEW_CORNERS) $(HOLD_MARGIN_NS) $(ROUTE_ADJUSTMENTS) $(FILL_CELLS) $(DIODE_CELL) $(ROUTING_LAYERS) $(CLOCK_ROUTING_LAYERS) $(DETAIL_ROUTE_PASSES) $(ROUTE_CONGESTION_ROUNDS))

$(ECO_FLOW)/9_eco_route.odb: $(ECO_FLOW)/stamps/layout.hash $(ECO_LOGIC_DIR)/.done
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	$(ECO_DAMP_ENV) NUM_THREADS=$(ECO_THREADS) $(OPENROAD) -threads $(ECO_THREADS) -python -exit eco/damp_eco.py 2>&1 | tee $(ECO_FLOW)/logs/9_eco_damp.log
	corners=($(CORNERS)); rules=($(EXTRACTION_RULES)); \
	for index in $${!corners[@]}; do \
		BUILD_DIR=$(ECO_FLOW) EXTRACT_STAGE=9_eco_route EXTRACT_CORNER=$${corners[$$index]} EXTRACT_RULES=$${rules[$$index]} \
			$(OPENROAD) -threads $(NUM_THREADS) -exit flow/extract.tcl 2>&1 | tee $(ECO_FLOW)/logs/9_eco_route_extract_$${corners[$$index]}.log; \
	done

# sizing rounds on the routed layout's own extraction
# Each round reads the one before it, extracted again, and writes into a
# folder of its own. In run N8E one round ended 0.107 ns short on the
# canceller's operand paths, and a second one on its extraction found sizes
# that the first had not reached.
ECO_POST_ROUNDS := 2
ECO_POST_SCRIPTS := eco/damp_post.py eco/damp_stage.py eco/damp_netlist.py flow/load_corners.tcl flow/wire_rc.tcl flow/reports.tcl flow/extract.tcl

define post_round
$(ECO_FLOW)/round$(1)/stamps/round.hash: $(2).odb FORCE
	$$(call stamp,$(2).odb $(foreach c,$(CORNERS),$(2)_$(c).spef) $(ECO_BASE)/9_final.odb $(ECO_POST_SCRIPTS) $(FUNC_SDC) constraints/corvo_jd_common.sdc $(EXTRACTION_RULES),$(ECO_DAMP_LIMIT) $(ECO_POST_SLEW_NS) $(ECO_POST_MARGIN_NS) $(ECO_POST_REACH_UM) $(ECO_POST_BASE_MARGIN_NS) $(ECO_POST_BASE_HOLD_NS) $(ECO_POST_BASE_TRIES) $(ECO_THREADS) $(CORNERS) $(ROUTE_ADJUSTMENTS) $(FILL_CELLS) $(DIODE_CELL) $(ROUTING_LAYERS) $(CLOCK_ROUTING_LAYERS) $(DETAIL_ROUTE_PASSES) $(ROUTE_CONGESTION_ROUNDS))

$(ECO_FLOW)/round$(1)/9_final.odb: $(ECO_FLOW)/round$(1)/stamps/round.hash
	@mkdir -p $(ECO_FLOW)/round$(1)/reports
	$(ECO_DAMP_ENV) BUILD_DIR=$(ECO_FLOW)/round$(1) ECO_POST_INPUT=$(2) NUM_THREADS=$(ECO_THREADS) \
		$(OPENROAD) -threads $(ECO_THREADS) -python -exit eco/damp_post.py 2>&1 | tee $(ECO_FLOW)/logs/9_eco_post_$(1).log
	corners=($(CORNERS)); rules=($(EXTRACTION_RULES)); \
	for index in $$$${!corners[@]}; do \
		BUILD_DIR=$(ECO_FLOW)/round$(1) EXTRACT_STAGE=9_final EXTRACT_CORNER=$$$${corners[$$$$index]} EXTRACT_RULES=$$$${rules[$$$$index]} \
			$(OPENROAD) -threads $(NUM_THREADS) -exit flow/extract.tcl 2>&1 | tee $(ECO_FLOW)/logs/9_post_$(1)_extract_$$$${corners[$$$$index]}.log; \
	done
endef
$(eval $(call post_round,1,$(ECO_FLOW)/9_eco_route))
$(foreach round,$(wordlist 2,$(ECO_POST_ROUNDS),1 2 3 4 5 6),$(eval $(call post_round,$(round),$(ECO_FLOW)/round$(shell expr $(round) - 1)/9_final)))
ECO_LAST_ROUND := $(ECO_FLOW)/round$(ECO_POST_ROUNDS)

# the last round's layout, extracted at every corner of the views
$(ECO_FLOW)/stamps/final.hash: $(ECO_LAST_ROUND)/9_final.odb FORCE
	$(call stamp,$(ECO_LAST_ROUND)/9_final.odb flow/extract.tcl flow/final_timing.tcl flow/load_corners.tcl flow/wire_rc.tcl flow/reports.tcl flow/gds.py $(VIEW_EXTRACTION_RULES),$(VIEW_CORNERS))

$(ECO_FLOW)/9_final.gds: $(ECO_FLOW)/stamps/final.hash
	for suffix in .odb .def .v _power.v; do cp $(ECO_LAST_ROUND)/9_final$$suffix $(ECO_FLOW)/9_final$$suffix; done
	cp $(ECO_LAST_ROUND)/reports/9_post_* $(ECO_FLOW)/reports/
	corners=($(VIEW_CORNERS)); rules=($(VIEW_EXTRACTION_RULES)); \
	for index in $${!corners[@]}; do \
		BUILD_DIR=$(ECO_FLOW) EXTRACT_STAGE=9_final EXTRACT_CORNER=$${corners[$$index]} EXTRACT_RULES=$${rules[$$index]} \
			$(OPENROAD) -threads $(NUM_THREADS) -exit flow/extract.tcl 2>&1 | tee $(ECO_FLOW)/logs/9_extract_$${corners[$$index]}.log; \
	done
	BUILD_DIR=$(ECO_FLOW) $(OPENROAD) -threads $(NUM_THREADS) -exit flow/final_timing.tcl 2>&1 | tee $(ECO_FLOW)/logs/9_final_timing.log
	$(KLAYOUT_PYTHON) flow/gds.py --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) \
		--gds $(CELL_GDS) $(SRAM_GDS) --top $(DESIGN) $(ECO_FLOW)/9_final.def $@ 2>&1 | tee $(ECO_FLOW)/logs/9_gds.log

eco-layout: $(ECO_FLOW)/9_final.gds

# picture of the ECO layout, the cells that it adds to the base in green, for doc/layout_eco.png
.PHONY: picture-eco
picture-eco: $(ECO_FLOW)/reports/9_final.png

$(ECO_FLOW)/reports/9_final.png: $(ECO_FLOW)/9_final.gds flow/picture.py
	$(OPENROAD) -python -exit flow/picture.py dump $(ECO_FLOW)/9_final.odb $(ECO_FLOW)/reports/9_final.json $(ECO_BASE)/9_final.odb \
		> $(ECO_FLOW)/logs/9_picture.log 2>&1
	$(KLAYOUT_PYTHON) flow/picture.py draw $(ECO_FLOW)/reports/9_final.json $@

# the netlist change and legalization alone, on a placed database of the base
ECO_TRIAL_DB ?= $(B)/5_place_dp.odb
ECO_TRIAL_IDEAL ?= 1
ECO_TRIAL_STOP ?= legalize
eco-trial: $(ECO_LOGIC_DIR)/.done
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	$(ECO_DAMP_ENV) ECO_BASE_DB=$(ECO_TRIAL_DB) ECO_DAMP_STOP=$(ECO_TRIAL_STOP) ECO_NO_SPEF=1 ECO_IDEAL_CLOCKS=$(ECO_TRIAL_IDEAL) \
		$(OPENROAD) -threads $(NUM_THREADS) -python -exit eco/damp_eco.py 2>&1 | tee $(ECO_FLOW)/logs/9_eco_trial.log

# hand-off views of the ECO revision, one corner a session, as for the base revision
ECO_VIEWS := $(ECO_FLOW)/views

$(ECO_FLOW)/stamps/views.hash: $(ECO_FLOW)/9_final.gds FORCE
	$(call stamp,$(ECO_FLOW)/9_final.gds flow/views.tcl flow/view_sdc.tcl flow/view_check.tcl flow/abstract.tcl flow/abstract.py $(MODE_SDCS) constraints/corvo_jd_common.sdc,$(VIEW_CORNERS) $(VIEW_MODES))

$(ECO_VIEWS)/.done: $(ECO_FLOW)/stamps/views.hash $(ECO_FLOW)/9_final.gds
	@mkdir -p $(ECO_VIEWS)
	for corner in $(VIEW_CORNERS); do \
		BUILD_DIR=$(ECO_FLOW) VIEW_CORNER=$$corner $(OPENROAD) -threads $(NUM_THREADS) -exit flow/views.tcl 2>&1 | tee $(ECO_FLOW)/logs/10_views_$$corner.log; \
		cp $(ECO_FLOW)/9_final_$$corner.spef $(ECO_VIEWS)/$(DESIGN)_$$corner.spef; \
	done
	for mode in $(VIEW_MODES); do \
		BUILD_DIR=$(ECO_FLOW) VIEW_MODE=$$mode $(OPENROAD) -threads $(NUM_THREADS) -exit flow/view_sdc.tcl 2>&1 | tee $(ECO_FLOW)/logs/10_sdc_$$mode.log; \
	done
	BUILD_DIR=$(ECO_FLOW) $(OPENROAD) -threads $(NUM_THREADS) -exit flow/abstract.tcl 2>&1 | tee $(ECO_FLOW)/logs/10_abstract.log
	$(OPENROAD) -python -exit flow/abstract.py $(ECO_FLOW)/9_final.odb $(ECO_VIEWS)/$(DESIGN)_raw.lef $(ECO_VIEWS)/$(DESIGN).lef 2>&1 | tee -a $(ECO_FLOW)/logs/10_abstract.log
	cp $(ECO_FLOW)/9_final.gds $(ECO_VIEWS)/$(DESIGN).gds
	cp $(ECO_FLOW)/9_final.v $(ECO_VIEWS)/$(DESIGN).v
	cp $(ECO_FLOW)/9_final_power.v $(ECO_VIEWS)/$(DESIGN)_power.v
	$(MAKE) --no-print-directory BUILD_DIR=$(ECO_FLOW) view-check
	touch $@

eco-views: $(ECO_VIEWS)/.done

# own checks of the ECO layout: scan shift through its chains and the loop's slack
# The ECO's damping uses the loop's reserve, so its loop check asks for a slack
# of zero or more.
ECO_CHECKS_DIR := $(ECO_DIR)/checks
.PHONY: eco-scan-shift eco-loop-reserve

eco-scan-shift:
	$(MAKE) --no-print-directory scan-shift OWN_DB=$(ECO_FLOW)/9_final.odb OWN_CHAINS=$(ECO_FLOW)/reports/scan_chains.json CHECKS_DIR=$(ECO_CHECKS_DIR)

eco-loop-reserve:
	$(MAKE) --no-print-directory loop-reserve OWN_DB=$(ECO_FLOW)/9_final.odb CHECKS_DIR=$(ECO_CHECKS_DIR) LOOP_RESERVE_NS=0

# every own check on the ECO layout, with the loop held to zero slack
.PHONY: eco-own-checks signoff-eco
eco-own-checks: $(ECO_FLOW)/9_final.gds
	$(MAKE) --no-print-directory own-checks OWN_DB=$(ECO_FLOW)/9_final.odb OWN_CHAINS=$(ECO_FLOW)/reports/scan_chains.json \
		CHECKS_DIR=$(ECO_CHECKS_DIR) LOOP_RESERVE_NS=0 OWN_BASE_BUILD=0

# The ECO revision's sign-off run goes ahead when an own check fails, so that
# both revisions are judged in one make signoff, and the failure is reported
# at the end.
signoff-eco: eco-sources eco-synth eco-views
	@status=0; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	$(SIGNOFF) run $(ECO_CONFIG) -j $(NUM_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/eco || status=1; \
	exit $$status
