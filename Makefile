# Corvo-JD build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include flow/config.mk

# the own checks read the final database
OWN_DB ?= build/flow/9_final.odb
include scripts/checks.mk

BUILD_DIR ?= build/flow
B := $(BUILD_DIR)
PYTHON ?= python3
OPENROAD ?= openroad
STA ?= sta
YOSYS ?= yosys

# RTL sources: design.json names them where it exists
RTL_FILES ?= $(shell if [ -f design.json ]; then $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; else ls rtl/*.sv; fi)

export BUILD_DIR DESIGN RTL_FILES SYNTH_PARAMETERS DUPLICATE_REGISTERS SYNTH_DONT_USE SYNTH_LIB SRAM_LIB_SOURCES DONT_USE_CELLS SYNTH_FLOPS
export ABC_DELAY_PS ABC_DRIVER_CELL ABC_LOAD_FF TIE_CELL PORT_BUFFER_CELL
export PLATFORM_DIR TECH_LEF CELL_LEF SLOW_LIB SRAM_MACROS
export UTILIZATION_L_PCT PLACED_CELL_AREA_UM2 OUTLINE_ASPECT NOTCH_WIDTH_FRACTION NOTCH_HEIGHT_FRACTION
export CORE_MARGIN_UM DFE_CHANNEL_UM MACRO_HALO_UM MACRO_CHANNEL_UM PLACE_SITE TAP_CELL TAP_DISTANCE_UM
export ROW_MIN_WIDTH_UM PIN_DEPTH_UM SCAN_CHAINS
export RAIL_WIDTH_UM STRAP4_WIDTH_UM STRAP4_PITCH_UM STRAP5_WIDTH_UM STRAP5_PITCH_UM
export PLACE_DENSITY LOOP_RESERVE_NS GP_TIMING_DRIVEN GP_REWEIGHT_OVERFLOW LOOP_REGISTER_PATTERN ROUTING_LAYERS CLOCK_ROUTING_LAYERS SUPPLY_TOP_LAYER NUM_THREADS
export ANTENNA_BUFFER_CELL ROUTE_ADJUSTMENTS ROUTE_CONGESTION_ROUNDS ROUTE_SETUP_MARGIN_NS ROUTE_SETUP_PASSES DETAIL_ROUTE_PASSES ANTENNA_ROUNDS DIODE_CELL FILL_CELLS EXTRACTION_RULES ECO_CELL_LIMIT ECO_UNCHAIN_UM ECO_SKEW_SLACK_NS ECO_SKEW_REACH_UM ECO_SKEW_SLEW_NS ECO_SKEW_DELAY_CELL ECO_SKEW_DELAY_NS ECO_SKEW_NET_MOVES ECO_CLOCK_PIN_SLEW_NS
export VIEW_CORNERS VIEW_MODES
export CTS_SETUP_MARGIN_NS
export KIT_LIB_DIR CORNERS CTS_BUFFER CTS_LEAF_BUFFER CTS_DELAY_BUFFER CTS_MATCH_NS HOLD_MARGIN_NS CTS_SRAM_BUFFER CTS_SRAM_FEED_UM CTS_LEAF_SINKS CTS_LEAF_SPAN_UM CTS_FANOUT
export TMPDIR := /tmp
export PYTHON
export FUNC_SDC := constraints/corvo_jd_func.sdc

# Stamps hold a hash of each stage's inputs and change only with their content,
# so a stage reruns when an input's content changes and never on a date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $(@F)"; fi
endef

# parasitics of stage $(1) at each corner, logged as $(2)_CORNER.log
define extract
	corners=($(CORNERS)); rules=($(EXTRACTION_RULES)); \
	for index in $${!corners[@]}; do \
		EXTRACT_STAGE=$(1) EXTRACT_CORNER=$${corners[$$index]} EXTRACT_RULES=$${rules[$$index]} \
			$(OPENROAD) -threads $(NUM_THREADS) -exit flow/extract.tcl 2>&1 | tee $(B)/logs/$(2)_$${corners[$$index]}.log; \
	done
endef

.PHONY: all synth floorplan pdn place place-gp flow-ci check-floorplan check-floorplan-bad picture picture-final clean
.PHONY: cts route eco eco2 eco3 ports final views signoff FORCE

all: place

# kit views changed for the flow
KIT := $(B)/kit
SRAM_LEFS := $(foreach m,$(SRAM_MACROS),$(KIT)/$(m).lef)
SRAM_LIBS := $(foreach m,$(SRAM_MACROS),$(KIT)/$(m)_TT_1p8V_25C.lib)
export SRAM_LEFS SRAM_LIBS

$(B)/stamps/kit.hash: FORCE
	$(call stamp,$(SRAM_LEF_SOURCES) $(SRAM_LIB_SOURCES) flow/kit_views.py,$(SRAM_MACROS))

$(KIT)/.done: $(B)/stamps/kit.hash
	$(PYTHON) flow/kit_views.py $(KIT) $(SRAM_LEF_SOURCES) $(SRAM_LIB_SOURCES)
	touch $@

# synthesis
$(B)/stamps/synth.hash: FORCE
	$(call stamp,flow/synth.tcl $(RTL_FILES),$(SYNTH_PARAMETERS) $(DUPLICATE_REGISTERS) $(SYNTH_DONT_USE) $(SYNTH_LIB) $(ABC_DELAY_PS) $(ABC_DRIVER_CELL) $(ABC_LOAD_FF) $(SYNTH_FLOPS) $(DONT_USE_CELLS) $(TIE_CELL) $(PORT_BUFFER_CELL))

$(B)/1_synth.v: $(B)/stamps/synth.hash
	@mkdir -p $(B)/reports $(B)/logs
	$(YOSYS) -c flow/synth.tcl -l $(B)/logs/1_synth.log > /dev/null
	@awk '$$NF == "cells" {print "synthesized cells:", $$1}' $(B)/reports/synth_stat.txt

synth: $(B)/1_synth.v

# floorplan: outline, scan flops, macros, pins, taps
$(B)/stamps/floorplan.hash: $(B)/1_synth.v $(KIT)/.done FORCE
	$(call stamp,$(B)/1_synth.v $(SRAM_LEFS) $(SRAM_LIBS) $(FUNC_SDC) constraints/corvo_jd_common.sdc flow/load.tcl flow/floorplan.tcl flow/outline.py flow/floorplan.py flow/tapcell.tcl flow/scan.py flow/macro_place.py flow/pin_place.py,$(UTILIZATION_L_PCT) $(PLACED_CELL_AREA_UM2) $(OUTLINE_ASPECT) $(NOTCH_WIDTH_FRACTION) $(NOTCH_HEIGHT_FRACTION) $(CORE_MARGIN_UM) $(DFE_CHANNEL_UM) $(MACRO_HALO_UM) $(MACRO_CHANNEL_UM) $(TAP_CELL) $(TAP_DISTANCE_UM) $(ROW_MIN_WIDTH_UM) $(PIN_DEPTH_UM))

$(B)/2_floorplan.odb: $(B)/stamps/floorplan.hash
	$(OPENROAD) -threads $(NUM_THREADS) -exit flow/floorplan.tcl 2>&1 | tee $(B)/logs/2_1_init.log
	$(OPENROAD) -python -exit flow/floorplan.py $(B)/2_1_init.odb $(B)/2_2_notch.odb 2>&1 | tee $(B)/logs/2_2_notch.log
	$(OPENROAD) -python -exit flow/scan.py replace $(B)/2_2_notch.odb $(B)/2_3_scan.odb 2>&1 | tee $(B)/logs/2_3_scan.log
	$(OPENROAD) -python -exit flow/macro_place.py $(B)/2_3_scan.odb $(B)/2_4_macros.odb 2>&1 | tee $(B)/logs/2_4_macros.log
	$(OPENROAD) -python -exit flow/pin_place.py $(B)/2_4_macros.odb $(B)/2_5_pins.odb 2>&1 | tee $(B)/logs/2_5_pins.log
	$(OPENROAD) -threads $(NUM_THREADS) -exit flow/tapcell.tcl 2>&1 | tee $(B)/logs/2_6_tapcell.log

floorplan: $(B)/2_floorplan.odb

# power grid
$(B)/stamps/pdn.hash: $(B)/2_floorplan.odb FORCE
	$(call stamp,$(B)/2_floorplan.odb flow/pdn.tcl flow/load.tcl,$(SUPPLY_TOP_LAYER) $(RAIL_WIDTH_UM) $(STRAP4_WIDTH_UM) $(STRAP4_PITCH_UM) $(STRAP5_WIDTH_UM) $(STRAP5_PITCH_UM))

$(B)/3_pdn.odb: $(B)/stamps/pdn.hash
	$(OPENROAD) -threads $(NUM_THREADS) -exit flow/pdn.tcl 2>&1 | tee $(B)/logs/3_pdn.log

pdn: $(B)/3_pdn.odb

# global placement
$(B)/stamps/place_gp.hash: $(B)/3_pdn.odb FORCE
	$(call stamp,$(B)/3_pdn.odb flow/place_gp.tcl flow/load.tcl flow/wire_rc.tcl $(FUNC_SDC) constraints/corvo_jd_common.sdc,$(MACRO_HALO_UM) $(PLACE_DENSITY) $(LOOP_RESERVE_NS) $(GP_TIMING_DRIVEN) $(GP_REWEIGHT_OVERFLOW) $(LOOP_REGISTER_PATTERN) $(ROUTING_LAYERS) $(CLOCK_ROUTING_LAYERS))

$(B)/4_1_place_gp.odb: $(B)/stamps/place_gp.hash
	$(OPENROAD) -threads $(NUM_THREADS) -exit flow/place_gp.tcl 2>&1 | tee $(B)/logs/4_1_place_gp.log

# SRAM registers and pin drivers, scan stitching and the loop's nets
# Stitching orders the chains by location, so it comes after the SRAM
# registers have moved beside their pins.
$(B)/stamps/place_drivers.hash: $(B)/4_1_place_gp.odb FORCE
	$(call stamp,$(B)/4_1_place_gp.odb flow/sram_drivers.py flow/scan.py flow/loop_nets.py,$(LOOP_REGISTER_PATTERN) $(SCAN_CHAINS))

$(B)/4_place_gp.odb: $(B)/stamps/place_drivers.hash
	$(OPENROAD) -python -exit flow/sram_drivers.py $(B)/4_1_place_gp.odb $(B)/4_2_sram_drivers.odb 2>&1 | tee $(B)/logs/4_2_sram_drivers.log
	$(OPENROAD) -python -exit flow/scan.py stitch $(B)/4_2_sram_drivers.odb $(B)/4_place_gp.odb 2>&1 | tee $(B)/logs/4_3_scan_stitch.log
	$(OPENROAD) -python -exit flow/loop_nets.py $(B)/4_place_gp.odb 2>&1 | tee $(B)/logs/4_4_loop_nets.log

place-gp: $(B)/4_place_gp.odb

# repair and detailed placement
$(B)/stamps/place_dp.hash: $(B)/4_place_gp.odb FORCE
	$(call stamp,$(B)/4_place_gp.odb flow/place_dp.tcl flow/load.tcl flow/wire_rc.tcl $(FUNC_SDC) constraints/corvo_jd_common.sdc,$(PLACE_DENSITY))

$(B)/5_place_dp.odb: $(B)/stamps/place_dp.hash
	$(OPENROAD) -threads $(NUM_THREADS) -exit flow/place_dp.tcl 2>&1 | tee $(B)/logs/5_place_dp.log

place: $(B)/5_place_dp.odb

# legal placement for the check, without repair
$(B)/stamps/legal.hash: $(B)/4_place_gp.odb FORCE
	$(call stamp,$(B)/4_place_gp.odb flow/legalize.tcl flow/load.tcl flow/wire_rc.tcl,)

$(B)/4_legal.odb: $(B)/stamps/legal.hash
	$(OPENROAD) -threads $(NUM_THREADS) -exit flow/legalize.tcl 2>&1 | tee $(B)/logs/4_5_legalize.log

# floorplan and scan targets
CHECK_DB ?= $(B)/4_legal.odb
check-floorplan: $(CHECK_DB)
	$(OPENROAD) -python -exit scripts/check_floorplan.py $(CHECK_DB) 2>&1 | tee $(B)/logs/check_floorplan.log

# The check must fail on a copy of the settings with a signal layer above met4.
check-floorplan-bad: $(CHECK_DB)
	sed 's/^ROUTING_LAYERS = .*/ROUTING_LAYERS = met1-met5/' flow/config.mk > $(B)/config_bad_layer.mk
	@if $(OPENROAD) -python -exit scripts/check_floorplan.py --settings $(B)/config_bad_layer.mk $(CHECK_DB) > $(B)/logs/check_floorplan_bad.log 2>&1; then \
		echo "check_floorplan passed a bad input"; exit 1; \
	else \
		grep '^FAIL' $(B)/logs/check_floorplan_bad.log; echo "check_floorplan failed on the bad settings, as it must"; \
	fi

# CI: the flow through global placement and the floorplan check, with
# placement by wire length to stay within CI's time
flow-ci:
	$(MAKE) check-floorplan GP_TIMING_DRIVEN=0

# layout picture of the placement
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
picture: $(B)/reports/5_place_dp.png

$(B)/reports/5_place_dp.png: $(B)/5_place_dp.odb flow/picture.py
	$(OPENROAD) -python -exit flow/picture.py dump $< $(B)/reports/5_place_dp.json > $(B)/logs/5_picture.log 2>&1
	$(KLAYOUT_PYTHON) flow/picture.py draw $(B)/reports/5_place_dp.json $@

# the same picture of the final database, for doc/layout.png
picture-final: $(B)/reports/9_final.png

$(B)/reports/9_final.png: $(B)/9_final.odb flow/picture.py
	$(OPENROAD) -python -exit flow/picture.py dump $< $(B)/reports/9_final.json > $(B)/logs/9_picture.log 2>&1
	$(KLAYOUT_PYTHON) flow/picture.py draw $(B)/reports/9_final.json $@

# clock tree and repair at both corners
$(B)/stamps/cts.hash: $(B)/5_place_dp.odb FORCE
	$(call stamp,$(B)/5_place_dp.odb flow/cts.tcl flow/load_corners.tcl flow/wire_rc.tcl flow/reports.tcl $(FUNC_SDC) constraints/corvo_jd_common.sdc,$(CORNERS) $(LOOP_RESERVE_NS) $(LOOP_REGISTER_PATTERN) $(CTS_BUFFER) $(CTS_LEAF_BUFFER) $(CTS_DELAY_BUFFER) $(CTS_SRAM_BUFFER) $(CTS_SRAM_FEED_UM) $(CTS_LEAF_SINKS) $(CTS_LEAF_SPAN_UM) $(CTS_FANOUT) $(MACRO_HALO_UM) $(CTS_MATCH_NS) $(HOLD_MARGIN_NS) $(CTS_SETUP_MARGIN_NS) $(ROUTING_LAYERS) $(CLOCK_ROUTING_LAYERS))

$(B)/6_cts.odb: $(B)/stamps/cts.hash
	$(OPENROAD) -threads $(NUM_THREADS) -exit flow/cts.tcl 2>&1 | tee $(B)/logs/6_cts.log

cts: $(B)/6_cts.odb

# global route, repair on its parasitics and antenna repair
$(B)/stamps/global_route.hash: $(B)/6_cts.odb FORCE
	$(call stamp,$(B)/6_cts.odb flow/global_route.tcl flow/load_corners.tcl flow/wire_rc.tcl flow/reports.tcl $(FUNC_SDC) constraints/corvo_jd_common.sdc,$(CORNERS) $(ROUTE_ADJUSTMENTS) $(ROUTE_CONGESTION_ROUNDS) $(DIODE_CELL) $(HOLD_MARGIN_NS) $(ROUTE_SETUP_MARGIN_NS) $(ROUTE_SETUP_PASSES) $(LOOP_RESERVE_NS) $(LOOP_REGISTER_PATTERN) $(ROUTING_LAYERS) $(CLOCK_ROUTING_LAYERS))

$(B)/7_global_route.odb: $(B)/stamps/global_route.hash
	$(OPENROAD) -threads $(NUM_THREADS) -exit flow/global_route.tcl 2>&1 | tee $(B)/logs/7_global_route.log

# fill and detailed route
$(B)/stamps/detail_route.hash: $(B)/7_global_route.odb FORCE
	$(call stamp,$(B)/7_global_route.odb flow/detail_route.tcl flow/antenna_buffers.tcl flow/load_corners.tcl flow/wire_rc.tcl,$(FILL_CELLS) $(DIODE_CELL) $(ANTENNA_ROUNDS) $(ANTENNA_BUFFER_CELL) $(MACRO_HALO_UM) $(ROUTE_ADJUSTMENTS) $(ROUTING_LAYERS) $(CLOCK_ROUTING_LAYERS) $(DETAIL_ROUTE_PASSES))

$(B)/8_route.odb: $(B)/stamps/detail_route.hash
	$(OPENROAD) -threads $(NUM_THREADS) -exit flow/detail_route.tcl 2>&1 | tee $(B)/logs/8_detail_route.log

route: $(B)/8_route.odb

# repair on the extracted parasitics of the routed block, and route again
# Nets that the ECO's detailed route leaves with violations are routed again by
# flow/eco_clean.tcl, and the nets of the cells round any violation left after
# its antenna rounds by flow/eco_clear.tcl. The routed result of the ECO is
# extracted and compared with the routed block's, and becomes 8_eco.odb only if
# no figure is worse. Otherwise 8_eco.odb is a copy of the routed database, and
# the check's log says which figures were worse. The final stage reads 8_eco.odb.
$(B)/stamps/eco.hash: $(B)/8_route.odb FORCE
	$(call stamp,$(B)/8_route.odb flow/eco.tcl flow/eco_unchain.tcl flow/eco_skew.tcl flow/eco_clean.tcl flow/eco_clear.tcl flow/eco_check.tcl flow/extract.tcl flow/load_corners.tcl flow/wire_rc.tcl flow/reports.tcl $(FUNC_SDC) constraints/corvo_jd_common.sdc $(EXTRACTION_RULES),$(CORNERS) $(LOOP_RESERVE_NS) $(LOOP_REGISTER_PATTERN) $(HOLD_MARGIN_NS) $(ROUTE_ADJUSTMENTS) $(FILL_CELLS) $(DIODE_CELL) $(ROUTING_LAYERS) $(CLOCK_ROUTING_LAYERS) $(DETAIL_ROUTE_PASSES) $(ANTENNA_ROUNDS) $(ROUTE_CONGESTION_ROUNDS) $(ECO_CELL_LIMIT) $(ECO_UNCHAIN_UM) $(ECO_SKEW_SLACK_NS) $(ECO_SKEW_REACH_UM) $(ECO_SKEW_SLEW_NS) $(ECO_SKEW_DELAY_CELL) $(ECO_SKEW_DELAY_NS) $(ECO_SKEW_NET_MOVES) $(ECO_CLOCK_PIN_SLEW_NS))

$(B)/8_eco.odb: $(B)/stamps/eco.hash
	$(call extract,8_route,8_eco_extract)
	$(OPENROAD) -threads $(NUM_THREADS) -exit flow/eco.tcl 2>&1 | tee $(B)/logs/8_eco.log
	$(OPENROAD) -threads $(NUM_THREADS) -exit flow/eco_clean.tcl 2>&1 | tee $(B)/logs/8_eco_clean.log
	$(OPENROAD) -threads $(NUM_THREADS) -exit flow/eco_clear.tcl 2>&1 | tee $(B)/logs/8_eco_clear.log
	$(call extract,8_eco_routed,8_eco_extract_routed)
	rm -f $(B)/reports/8_eco_verdict.txt
	$(OPENROAD) -threads $(NUM_THREADS) -exit flow/eco_check.tcl 2>&1 | tee $(B)/logs/8_eco_check.log
	@case "$$(cat $(B)/reports/8_eco_verdict.txt)" in \
		accepted) mv $(B)/8_eco_routed.odb $@ ;; \
		rejected) echo "eco: the final stage takes the routed database"; cp $(B)/8_route.odb $@ ;; \
		*) echo "eco: no verdict from flow/eco_check.tcl"; exit 1 ;; \
	esac

eco: $(B)/8_eco.odb

# further ECO rounds
# flow/eco_round.tcl repairs slew and sizes setup paths on the extracted
# parasitics of the last round's database, and routes the changed nets among
# the kept wires. Each round is cleaned, extracted and judged as the first,
# and its database is taken only if no figure is worse.
ROUND_SCRIPTS := flow/eco_round.tcl flow/eco_unchain.tcl flow/eco_skew.tcl flow/eco_clean.tcl flow/eco_clear.tcl flow/eco_check.tcl flow/extract.tcl flow/load_corners.tcl flow/wire_rc.tcl flow/reports.tcl $(FUNC_SDC) constraints/corvo_jd_common.sdc $(EXTRACTION_RULES)
ROUND_SETTINGS := $(CORNERS) $(LOOP_RESERVE_NS) $(ECO_UNCHAIN_UM) $(ECO_SKEW_SLACK_NS) $(ECO_SKEW_REACH_UM) $(ECO_SKEW_SLEW_NS) $(ECO_SKEW_DELAY_CELL) $(ECO_SKEW_DELAY_NS) $(ECO_SKEW_NET_MOVES) $(LOOP_REGISTER_PATTERN) $(ROUTE_ADJUSTMENTS) $(FILL_CELLS) $(DIODE_CELL) $(ROUTING_LAYERS) $(CLOCK_ROUTING_LAYERS) $(DETAIL_ROUTE_PASSES) $(ANTENNA_ROUNDS) $(ECO_CLOCK_PIN_SLEW_NS)
ECO2 := ECO_STAGE=8_eco2 ECO_INPUT=8_eco ECO_ROUND=2 ECO_ROUND_SETUP_MARGIN_NS=$(ECO_ROUND2_SETUP_MARGIN_NS) \
	ECO_ROUND_CELL_LIMIT=$(ECO_ROUND2_CELL_LIMIT) ECO_ROUND_CLOCK_SLEW_NS=$(ECO_ROUND2_CLOCK_SLEW_NS) \
	ECO_ROUND_CLOCK_REPEATER=$(ECO_ROUND2_CLOCK_REPEATER) ECO_ROUND_HOLD_MARGIN_NS=$(ECO_ROUND2_HOLD_MARGIN_NS) \
	ECO_ROUND_SIGNAL_SLEW_NS= ECO_ROUND_SIGNAL_DRIVERS= ECO_ROUND_SIGNAL_REPEATER= ECO_ROUND_SLEW_AFTER_SETUP=0 \
	ECO_ROUND_SKEW=0 ECO_CLEAN_GUIDES=global
ECO3 := ECO_STAGE=8_eco3 ECO_INPUT=8_eco2 ECO_ROUND=3 ECO_ROUND_SETUP_MARGIN_NS=$(ECO_ROUND3_SETUP_MARGIN_NS) \
	ECO_ROUND_CELL_LIMIT=$(ECO_ROUND3_CELL_LIMIT) ECO_ROUND_CLOCK_SLEW_NS=$(ECO_ROUND3_CLOCK_SLEW_NS) \
	ECO_ROUND_CLOCK_REPEATER=$(ECO_ROUND3_CLOCK_REPEATER) ECO_ROUND_HOLD_MARGIN_NS=$(ECO_ROUND3_HOLD_MARGIN_NS) \
	ECO_ROUND_SIGNAL_SLEW_NS=$(ECO_ROUND3_SIGNAL_SLEW_NS) ECO_ROUND_SIGNAL_DRIVERS="$(ECO_ROUND3_SIGNAL_DRIVERS)" \
	ECO_ROUND_SIGNAL_REPEATER=$(ECO_ROUND3_SIGNAL_REPEATER) ECO_ROUND_SLEW_AFTER_SETUP=$(ECO_ROUND3_SLEW_AFTER_SETUP) \
	ECO_ROUND_SKEW=$(ECO_ROUND3_SKEW) ECO_SKEW_PREFIX=eco3_skew ECO_SKEW_SLACK_NS=$(ECO_ROUND3_SKEW_SLACK_NS) \
	ECO_CLEAN_GUIDES=$(ECO_ROUND3_CLEAN_GUIDES)

# $(call eco_round,stage,input,settings[,script]): the recipe of one round
define eco_round
$(call extract,$(2),$(1)_extract)
$(3) $(OPENROAD) -threads $(NUM_THREADS) -exit $(if $(4),$(4),flow/eco_round.tcl) 2>&1 | tee $(B)/logs/$(1).log
$(3) $(OPENROAD) -threads $(NUM_THREADS) -exit flow/eco_clean.tcl 2>&1 | tee $(B)/logs/$(1)_clean.log
$(3) $(OPENROAD) -threads $(NUM_THREADS) -exit flow/eco_clear.tcl 2>&1 | tee $(B)/logs/$(1)_clear.log
$(call extract,$(1)_routed,$(1)_extract_routed)
rm -f $(B)/reports/$(1)_verdict.txt
$(3) $(OPENROAD) -threads $(NUM_THREADS) -exit flow/eco_check.tcl 2>&1 | tee $(B)/logs/$(1)_check.log
@case "$$(cat $(B)/reports/$(1)_verdict.txt)" in \
	accepted) mv $(B)/$(1)_routed.odb $@ ;; \
	rejected) echo "$(1): the final stage takes $(2).odb"; cp $(B)/$(2).odb $@ ;; \
	*) echo "$(1): no verdict from flow/eco_check.tcl"; exit 1 ;; \
esac
endef

$(B)/stamps/eco2.hash: $(B)/8_eco.odb FORCE
	$(call stamp,$(B)/8_eco.odb $(ROUND_SCRIPTS),$(ROUND_SETTINGS) $(ECO2))

$(B)/8_eco2.odb: $(B)/stamps/eco2.hash
	$(call eco_round,8_eco2,8_eco,$(ECO2))

eco2: $(B)/8_eco2.odb

$(B)/stamps/eco3.hash: $(B)/8_eco2.odb FORCE
	$(call stamp,$(B)/8_eco2.odb $(ROUND_SCRIPTS),$(ROUND_SETTINGS) $(ECO3))

$(B)/8_eco3.odb: $(B)/stamps/eco3.hash
	$(call eco_round,8_eco3,8_eco2,$(ECO3))

eco3: $(B)/8_eco3.odb

# port registers back to their clock's mean arrival, judged as a round
PORTS := ECO_STAGE=8_ports ECO_INPUT=8_eco3 ECO_PORTS_SKEW_NS=$(ECO_PORTS_SKEW_NS) ECO_PORTS_REACH_UM=$(ECO_PORTS_REACH_UM) \
	ECO_PORTS_HOLD_MARGIN_NS=$(ECO_PORTS_HOLD_MARGIN_NS) ECO_CLEAN_GUIDES=keep
$(B)/stamps/ports.hash: $(B)/8_eco3.odb FORCE
	$(call stamp,$(B)/8_eco3.odb flow/eco_ports.tcl $(ROUND_SCRIPTS),$(ROUND_SETTINGS) $(PORTS))

$(B)/8_ports.odb: $(B)/stamps/ports.hash
	$(call eco_round,8_ports,8_eco3,$(PORTS),flow/eco_ports.tcl)

ports: $(B)/8_ports.odb

# final database, netlists, parasitics and GDS
$(B)/stamps/final.hash: $(B)/8_ports.odb FORCE
	$(call stamp,$(B)/8_ports.odb flow/final.tcl flow/extract.tcl flow/final_timing.tcl flow/gds.py flow/load_corners.tcl flow/wire_rc.tcl flow/reports.tcl $(FUNC_SDC) constraints/corvo_jd_common.sdc $(VIEW_EXTRACTION_RULES) $(KLAYOUT_TECH) $(CELL_GDS) $(SRAM_GDS),$(CORNERS) $(VIEW_CORNERS))

$(B)/9_final.gds: $(B)/stamps/final.hash
	$(OPENROAD) -threads $(NUM_THREADS) -exit flow/final.tcl 2>&1 | tee $(B)/logs/9_final.log
	corners=($(VIEW_CORNERS)); rules=($(VIEW_EXTRACTION_RULES)); \
	for index in $${!corners[@]}; do \
		EXTRACT_STAGE=9_final EXTRACT_CORNER=$${corners[$$index]} EXTRACT_RULES=$${rules[$$index]} \
			$(OPENROAD) -threads $(NUM_THREADS) -exit flow/extract.tcl 2>&1 | tee $(B)/logs/9_extract_$${corners[$$index]}.log; \
	done
	$(OPENROAD) -threads $(NUM_THREADS) -exit flow/final_timing.tcl 2>&1 | tee $(B)/logs/9_final_timing.log
	$(KLAYOUT_PYTHON) flow/gds.py --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) \
		--gds $(CELL_GDS) $(SRAM_GDS) --top $(DESIGN) $(B)/9_final.def $@ 2>&1 | tee $(B)/logs/9_gds.log

final: $(B)/9_final.gds

# hand-off views: GDS, abstract, netlists, Liberty and SPEF per corner, SDC per mode
VIEWS := $(B)/views
MODE_SDCS := $(foreach mode,$(VIEW_MODES),constraints/$(DESIGN)_$(mode).sdc)
$(B)/stamps/views.hash: $(B)/9_final.gds FORCE
	$(call stamp,$(B)/9_final.gds flow/views.tcl flow/view_sdc.tcl flow/view_check.tcl flow/abstract.tcl flow/abstract.py $(MODE_SDCS) constraints/corvo_jd_common.sdc,$(VIEW_CORNERS) $(VIEW_MODES))

$(VIEWS)/.done: $(B)/stamps/views.hash
	@mkdir -p $(VIEWS)
	for corner in $(VIEW_CORNERS); do \
		VIEW_CORNER=$$corner $(OPENROAD) -threads $(NUM_THREADS) -exit flow/views.tcl 2>&1 | tee $(B)/logs/10_views_$$corner.log; \
		cp $(B)/9_final_$$corner.spef $(VIEWS)/$(DESIGN)_$$corner.spef; \
	done
	for mode in $(VIEW_MODES); do \
		VIEW_MODE=$$mode $(OPENROAD) -threads $(NUM_THREADS) -exit flow/view_sdc.tcl 2>&1 | tee $(B)/logs/10_sdc_$$mode.log; \
	done
	$(OPENROAD) -threads $(NUM_THREADS) -exit flow/abstract.tcl 2>&1 | tee $(B)/logs/10_abstract.log
	$(OPENROAD) -python -exit flow/abstract.py $(B)/9_final.odb $(VIEWS)/$(DESIGN)_raw.lef $(VIEWS)/$(DESIGN).lef 2>&1 | tee -a $(B)/logs/10_abstract.log
	cp $(B)/9_final.gds $(VIEWS)/$(DESIGN).gds
	cp $(B)/9_final.v $(VIEWS)/$(DESIGN).v
	cp $(B)/9_final_power.v $(VIEWS)/$(DESIGN)_power.v
	$(MAKE) --no-print-directory view-check
	touch $@

# Each mode's SDC must read alone, in an sta session with the kit's cell views
# and the netlist, and must name no file, variable or procedure of this flow.
# Fill and tap cells have no Liberty view, so their black boxes are the only
# warnings let through.
.PHONY: view-check
view-check:
	for mode in $(VIEW_MODES); do \
		sdc=$(VIEWS)/$(DESIGN)_$$mode.sdc; \
		if grep -nE '\$$|\<(source|proc|set|expr|file|info)\>|$(PDK_ROOT)|$(FLOW_HOME)|\.(tcl|lib|sdc|spef|lef)\>' $$sdc; then \
			echo "view-check: $$sdc depends on the flow"; exit 1; \
		fi; \
		for corner in $(VIEW_CORNERS); do \
			VIEW_CORNER=$$corner VIEW_MODE=$$mode $(STA) -no_init -no_splash -exit flow/view_check.tcl > $(B)/logs/10_check_$${mode}_$$corner.log 2>&1 || \
				{ tail -5 $(B)/logs/10_check_$${mode}_$$corner.log; echo "view-check: $$sdc fails to read at $$corner"; exit 1; }; \
			if grep -E '^(Warning|Error)' $(B)/logs/10_check_$${mode}_$$corner.log | grep -vE 'module sky130_fd_sc_hd__(fill_[0-9]+|tapvpwrvgnd_1) not found'; then \
				echo "view-check: $$sdc gives warnings at $$corner"; exit 1; \
			fi; \
			grep '^view-check:' $(B)/logs/10_check_$${mode}_$$corner.log; \
		done; \
	done

views: $(VIEWS)/.done

# the whole sign-off run and the project's own checks
# The ECO revision's own checks run with LOOP_RESERVE_NS=0, which the base's
# stamps read, so they leave the base's final database out of their
# prerequisites. Run DF11's checks otherwise started to rebuild the base from
# its global placement.
OWN_BASE_BUILD ?= 1
own-checks: $(if $(filter 1,$(OWN_BASE_BUILD)),$(B)/9_final.gds)

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

signoff-base: $(B)/9_final.gds own-checks
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(NUM_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/full

# both revisions, the ECO revision on the base's final database
# The two halves run side by side once the base's GDS is written: the base's
# own checks and sign-off run while the ECO revision's layout is built on it.
# -k lets one half go on when the other fails; make signoff fails if either does.
.PHONY: signoff signoff-base
signoff:
	$(MAKE) --no-print-directory -k -j2 signoff-base signoff-eco

clean:
	rm -rf $(B)

FORCE:

# continuous integration: model, cases, bench, mutants, coverage, the flow through
# global placement with its checks, and the early sign-off on the placed database
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/corvo_jd.toml
LANES := $(shell sed -n 's/.*parameter int LANES = \([0-9]*\).*/\1/p' rtl/corvo_jd.sv)

.PHONY: ci ci-model ci-cases ci-signoff ci-early prove-mutant prove-mutant-bad late-bench late-bench-bad

ci: ci-model ci-cases ci-signoff ci-eco prove-mutant prove-mutant-bad late-bench-bad flow-ci check-floorplan-bad ci-early

# CI places by wire length, in every target that reaches placement
ci flow-ci check-floorplan-bad ci-early: GP_TIMING_DRIVEN = 0

ci-model:
	$(PYTHON) model/test_model.py

# Regenerate the committed cases, those of the ECO revision too, and require them unchanged
# (tests/cases/late_sink holds a bench and its fault, which are not generated)
ci-cases: eco-model
	rm -rf build/cases_check
	mkdir -p build
	$(PYTHON) tests/gen_cases.py --lanes $(LANES) --out build/cases_check > build/cases_check.log
	$(PYTHON) tests/gen_eco_cases.py --lanes $(LANES) --out build/cases_check >> build/cases_check.log
	diff -r -x late_sink tests/cases build/cases_check
	@echo "cases: committed files equal the generators' output at LANES = $(LANES)"

ci-signoff:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(NUM_THREADS) --out build/signoff/ci

ci-early: $(B)/4_legal.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(B)/4_legal.odb -j $(NUM_THREADS)

# proof that the surviving phase register mutant changes no state or output
SBY ?= sby
FORMAL_DIR := $(abspath build/formal)

prove-mutant:
	@mkdir -p $(FORMAL_DIR)
	cd tests/formal && $(SBY) -f --prefix $(FORMAL_DIR)/phase_mutant phase_mutant.sby survivor
	@echo "prove-mutant: PASS, the stuck bit never reaches phase_q"

# Run the same proof on an observable mutation (bit 1 of the default input stuck
# at 0). It must end in a counterexample to the check, and not in an error or a
# time-out, which sby reports as other results.
prove-mutant-bad:
	@mkdir -p $(FORMAL_DIR)
	cd tests/formal && $(SBY) -f --prefix $(FORMAL_DIR)/phase_mutant phase_mutant.sby observable
	@grep -q 'failed assertion phase_mutant_check\.' $(FORMAL_DIR)/phase_mutant_observable/logfile.txt
	@echo "prove-mutant-bad: the proof failed on the observable mutation, as it must"

# The late sink bench (tests/cases/late_sink, doc/verification.rst), which the sign-off's
# mutants and coverage checks run as an extra bench, built here on its own with the kit's
# SRAM and cell models
LATE_DIR := build/late
LATE_KIT := $(PDK_ROOT)/sky130A/libs.ref
LATE_MODELS := $(LATE_KIT)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  $(LATE_KIT)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v \
  $(LATE_KIT)/sky130_fd_sc_hd/verilog/primitives.v $(LATE_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
LATE_RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# $(call late_build,folder of the RTL,build folder)
define late_build
	rm -rf $(2)/obj
	mkdir -p $(2)
	verilator --binary --timing -j $(NUM_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL -DUNIT_DELAY= --top-module corvo_jd_late_tb \
	  tests/cases/late_sink/corvo_jd_late_tb.sv $(patsubst rtl/%,$(1)/%,$(LATE_RTL)) $(LATE_MODELS) \
	  --Mdir $(2)/obj -o bench > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }
endef

late-bench:
	$(call late_build,rtl,$(LATE_DIR)/good)
	for c in workload partial; do \
	  timeout 300 $(LATE_DIR)/good/obj/bench +case=$$c +period_ns=13.333 > $(LATE_DIR)/good/$$c.log 2>&1; \
	  grep -v '^- ' $(LATE_DIR)/good/$$c.log | grep -v '^$$' | tail -n 1 | grep -qx 'BENCH PASS' \
	    || { tail -20 $(LATE_DIR)/good/$$c.log; echo "late-bench: FAIL, case $$c"; exit 1; }; \
	done
	@echo "late-bench: PASS, cases workload and partial"

# Plant the deliberate fault of tests/cases/late_sink/fault.patch (the canceller's window read
# inverted) in a copy of the RTL. The workload run must end in BENCH FAIL on a sym beat's data,
# and not in a build error, a crash or a time-out.
late-bench-bad:
	rm -rf $(LATE_DIR)/bad
	mkdir -p $(LATE_DIR)/bad
	cp -r rtl $(LATE_DIR)/bad/rtl
	patch -p1 -s -d $(LATE_DIR)/bad < tests/cases/late_sink/fault.patch
	$(call late_build,$(LATE_DIR)/bad/rtl,$(LATE_DIR)/bad)
	timeout 300 $(LATE_DIR)/bad/obj/bench +case=workload +period_ns=13.333 > $(LATE_DIR)/bad/workload.log 2>&1
	@grep -q '^BENCH FAIL' $(LATE_DIR)/bad/workload.log && grep -q 'ERROR .*sym beat [0-9]*: expected' $(LATE_DIR)/bad/workload.log \
	  || { tail -20 $(LATE_DIR)/bad/workload.log; echo "late-bench-bad: FAIL, the fault was not caught"; exit 1; }
	@grep -m 1 'ERROR' $(LATE_DIR)/bad/workload.log
	@echo "late-bench-bad: the late sink bench failed on the planted fault, as it must"

include eco/eco.mk
