# Wetzlar-HIST build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS ?= 8
PYTHON3 ?= python3
PYTHON_EXE ?= /opt/eda/bin/python3
YOSYS ?= yosys
OPENROAD ?= openroad
SIGNOFF ?= signoff

include flow/config.mk

BUILD := build
KIT_DIR := $(BUILD)/kit
SYNTH_DIR := $(BUILD)/synth
PLACE_DIR := $(BUILD)/place
STAMP_DIR := $(BUILD)/stamps
CHECK_DIR := $(PLACE_DIR)/checks
KIT_TCL := $(KIT_DIR)/kit.tcl
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).synth.v
FUNC_SDC := flow/sdc/func.sdc
SHIFT_SDC := flow/sdc/shift.sdc
SIGNOFF_CONFIG := signoff/wetzlar_hist.toml
CI_DIR := $(BUILD)/ci
LAYOUT_DIR := $(BUILD)/layout
FINAL_DIR := $(BUILD)/final

STAMP := $(PYTHON3) scripts/stamp.py
OPENROAD_RUN := $(OPENROAD) -no_splash -no_init -threads $(THREADS) -exit
OPENROAD_PYTHON := $(OPENROAD) -python -no_splash -no_init -threads $(THREADS) -exit
# Run an OpenROAD script with its log under the place folder, and show the log's end if it fails
LOGGED = $(OPENROAD_RUN) -log $(PLACE_DIR)/logs/$(1).log $(2) > /dev/null || \
  { tail -n 30 $(PLACE_DIR)/logs/$(1).log; echo "$(1) failed, see $(PLACE_DIR)/logs/$(1).log"; exit 1; }
design_list = $(shell $(PYTHON3) -c 'import json; print(" ".join(json.load(open("design.json"))["$(1)"] or []))')
SYNTH_FILES := $(call design_list,files)
SYNTH_INCLUDE_DIRS := $(call design_list,inc)

export THREADS KIT_TCL DESIGN_TOP MACRO_HALO PLACE_DENSITY MIN_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER \
  MAX_ROUTING_LAYER DONT_USE_CELLS
export QT_QPA_PLATFORM := offscreen
# The stage sessions read the scan mode's view in a session of their own (flow/hold_repair.tcl)
export OPENROAD_EXE := $(OPENROAD)
export SHIFT_SDC_FILE := $(SHIFT_SDC)

.PHONY: all kit synth scan floorplan pdn global place stitch scan-enable cts route eco leakage gds signoff ci-flow check-stages check-placed \
  check-stage-selftest check-floorplan test test-function test-early help clean-place clean-layout FORCE

all: place

help:
	@echo "make kit | synth | scan | floorplan | pdn | global | place | stitch | cts | route | eco | leakage | gds | signoff"
	@echo "make ci-flow | check-floorplan | model | test"

-include flow/checks.mk
-include flow/gate_compare.mk
-include flow/own_checks.mk
-include murphi/model.mk
-include flow/views.mk
-include formal/formal.mk

# Kit views
kit: $(KIT_TCL)

$(STAMP_DIR)/kit: flow/kit_setup.py FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) --setting FLOW_HOME=$(FLOW_HOME)

$(KIT_TCL): $(STAMP_DIR)/kit
	$(PYTHON3) flow/kit_setup.py --out $(KIT_DIR)
	@touch $@

# Synthesis
synth: $(SYNTH_NETLIST)

$(STAMP_DIR)/synth: design.json $(SYNTH_FILES) flow/synth.tcl flow/cell_count.py scripts/check_withdrawn.py \
    $(KIT_TCL) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) --setting QUEUE_DEPTH=$(QUEUE_DEPTH) --setting SCAN_CHAINS=$(SCAN_CHAINS)

$(SYNTH_NETLIST): $(STAMP_DIR)/synth
	@mkdir -p $(SYNTH_DIR)
	env TMPDIR=/tmp TERM=xterm SYNTH_DIR=$(SYNTH_DIR) QUEUE_DEPTH=$(QUEUE_DEPTH) SCAN_CHAINS=$(SCAN_CHAINS) \
	  SYNTH_THREADS=$(THREADS) SYNTH_FILES="$(SYNTH_FILES)" SYNTH_INCLUDE_DIRS="$(SYNTH_INCLUDE_DIRS)" \
	  $(YOSYS) -q -l $(SYNTH_DIR)/synth.log -c flow/synth.tcl

# Scan swap, on a database of the netlist
scan: $(PLACE_DIR)/0_scan.odb

$(STAMP_DIR)/scan: $(SYNTH_NETLIST) flow/read_netlist.tcl flow/scan_swap.py $(KIT_TCL) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(PLACE_DIR)/0_scan.odb: $(STAMP_DIR)/scan
	@mkdir -p $(PLACE_DIR)/logs
	NETLIST=$(SYNTH_NETLIST) OUT_DB=$(PLACE_DIR)/0_netlist.odb $(call LOGGED,0_netlist,flow/read_netlist.tcl)
	$(OPENROAD_PYTHON) flow/scan_swap.py $(PLACE_DIR)/0_netlist.odb $@ 2>&1 | tee $(PLACE_DIR)/logs/0_scan.log; \
	  test $${PIPESTATUS[0]} -eq 0

# Floorplan: die, rows, tracks, macros, halos and pins
floorplan: $(PLACE_DIR)/1_floorplan.odb

$(STAMP_DIR)/floorplan: $(PLACE_DIR)/0_scan.odb flow/floorplan.py $(KIT_TCL) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) --setting CORE_UTILIZATION=$(CORE_UTILIZATION) \
	  --setting ASPECT_RATIO=$(ASPECT_RATIO) --setting MACRO_HALO=$(MACRO_HALO) --setting "DIE_SIZE=$(DIE_SIZE)"

$(PLACE_DIR)/1_floorplan.odb: $(STAMP_DIR)/floorplan
	@mkdir -p $(PLACE_DIR)/logs
	$(OPENROAD_PYTHON) flow/floorplan.py --kit $(KIT_TCL) --db $(PLACE_DIR)/0_scan.odb --top $(DESIGN_TOP) \
	  --utilization $(CORE_UTILIZATION) --aspect $(ASPECT_RATIO) $(if $(DIE_SIZE),--die $(DIE_SIZE)) \
	  --halo $(MACRO_HALO) --threads $(THREADS) --odb $@ --def $(PLACE_DIR)/1_floorplan.def --pin-order $(PLACE_DIR)/pin_order.txt \
	  2>&1 | tee $(PLACE_DIR)/logs/1_floorplan.log; test $${PIPESTATUS[0]} -eq 0

# Taps and power grid
pdn: $(PLACE_DIR)/2_pdn.odb

$(STAMP_DIR)/pdn: $(PLACE_DIR)/1_floorplan.odb flow/pdn.tcl $(KIT_TCL) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) --setting MACRO_HALO=$(MACRO_HALO)

$(PLACE_DIR)/2_pdn.odb: $(STAMP_DIR)/pdn
	IN_DB=$(PLACE_DIR)/1_floorplan.odb OUT_DB=$@ $(call LOGGED,2_pdn,flow/pdn.tcl)

# Global placement, driven by timing at SS in func
global: $(PLACE_DIR)/3_gpl.odb

PLACE_SETTINGS = --setting PLACE_DENSITY=$(PLACE_DENSITY) --setting MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) \
  --setting MIN_CLOCK_ROUTING_LAYER=$(MIN_CLOCK_ROUTING_LAYER) --setting MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
  --setting "DONT_USE_CELLS=$(DONT_USE_CELLS)"

$(STAMP_DIR)/global: $(PLACE_DIR)/2_pdn.odb flow/place.tcl $(FUNC_SDC) $(KIT_TCL) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(PLACE_SETTINGS)

$(PLACE_DIR)/3_gpl.odb: $(STAMP_DIR)/global
	PLACE_STAGE=global PLACE_DIR=$(PLACE_DIR) IN_DB=$(PLACE_DIR)/2_pdn.odb SDC_FILE=$(FUNC_SDC) \
	  $(call LOGGED,3_gpl,flow/place.tcl)
	@grep "^place:" $(PLACE_DIR)/logs/3_gpl.log

# Repair, legalization and reports
place: $(PLACE_DIR)/4_placed.odb

$(STAMP_DIR)/place: $(PLACE_DIR)/3_gpl.odb flow/place.tcl $(FUNC_SDC) $(KIT_TCL) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(PLACE_SETTINGS)

$(PLACE_DIR)/4_placed.odb: $(STAMP_DIR)/place
	PLACE_STAGE=detail PLACE_DIR=$(PLACE_DIR) IN_DB=$(PLACE_DIR)/3_gpl.odb SDC_FILE=$(FUNC_SDC) \
	  $(call LOGGED,4_placed,flow/place.tcl)
	@grep "^place:" $(PLACE_DIR)/logs/4_placed.log
	$(PYTHON_EXE) scripts/unit_map.py --kit $(KIT_TCL) --def $(PLACE_DIR)/4_placed.def --png $(PLACE_DIR)/4_placed.units.png

# Scan chains stitched by placement, then legalized
stitch: $(LAYOUT_DIR)/5_stitched.odb

$(STAMP_DIR)/stitch: $(PLACE_DIR)/4_placed.odb flow/scan_stitch.py $(KIT_TCL) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) --setting SCAN_CHAINS=$(SCAN_CHAINS) --setting SCAN_CHAIN_MAX=$(SCAN_CHAIN_MAX)

$(LAYOUT_DIR)/5_stitched.odb: $(STAMP_DIR)/stitch
	@mkdir -p $(LAYOUT_DIR)/logs
	$(OPENROAD_PYTHON) flow/scan_stitch.py $(PLACE_DIR)/4_placed.odb $@ --chains $(SCAN_CHAINS) \
	  --max-length $(SCAN_CHAIN_MAX) --chain-list $(LAYOUT_DIR)/scan_chains.txt --threads $(THREADS) \
	  2>&1 | tee $(LAYOUT_DIR)/logs/5_stitched.log; test $${PIPESTATUS[0]} -eq 0

# Scan-enable tree in place of the buffers that placement's repair put on scan_en
scan-enable: $(LAYOUT_DIR)/5_scan_enable.odb

$(STAMP_DIR)/scan-enable: $(LAYOUT_DIR)/5_stitched.odb flow/scan_enable_tree.py $(KIT_TCL) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(LAYOUT_DIR)/5_scan_enable.odb: $(STAMP_DIR)/scan-enable
	@mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	$(OPENROAD_PYTHON) flow/scan_enable_tree.py $(LAYOUT_DIR)/5_stitched.odb $@ \
	  --report $(LAYOUT_DIR)/reports/5_scan_enable.rpt --threads $(THREADS) \
	  2>&1 | tee $(LAYOUT_DIR)/logs/5_scan_enable.log; test $${PIPESTATUS[0]} -eq 0

# Run an OpenROAD script with its log under the layout folder
LAYOUT_LOGGED = $(OPENROAD_RUN) -log $(LAYOUT_DIR)/logs/$(1).log $(2) > /dev/null || \
  { tail -n 30 $(LAYOUT_DIR)/logs/$(1).log; echo "$(1) failed, see $(LAYOUT_DIR)/logs/$(1).log"; exit 1; }

# Timing, clocks and area of one database at SS, TT and FF, each corner in a session of its own
CORNER_REPORTS = for corner in SS TT FF; do \
  CORNER=$$corner IN_DB=$(1) SPEF_FILE=$(2) SDC_FILE=$(FUNC_SDC) \
    REPORT_FILE=$(LAYOUT_DIR)/reports/$(basename $(notdir $(1))).$$corner.rpt \
    $(OPENROAD_RUN) -log $(LAYOUT_DIR)/logs/$(basename $(notdir $(1))).$$corner.log flow/report_corner.tcl > /dev/null \
    || { tail -n 20 $(LAYOUT_DIR)/logs/$(basename $(notdir $(1))).$$corner.log; exit 1; }; \
  grep "^report:" $(LAYOUT_DIR)/logs/$(basename $(notdir $(1))).$$corner.log; \
done

export SCAN_CHAINS CTS_WIRE_LAYER CTS_ROOT_BUFFER CTS_BUFFERS CTS_MACRO_BUFFER CTS_MACRO_LEVELS CTS_SINK_BUFFER \
  CTS_SINK_SLEW_LIMIT CTS_CONFIG_MUX CTS_BALANCE_BUFFER CTS_BALANCE_LIMIT CTS_PORT_OFFSET CTS_PORT_TARGET CTS_PORT_TAP_LOADS CTS_PORT_RADIUS CTS_GATE_STEP CTS_GATE_TOLERANCE CTS_GATE_BUFFER_LIMIT \
  CTS_SETUP_MARGIN CTS_HOLD_MARGIN CTS_HOLD_SETUP_MARGIN ROUTE_HOLD_SETUP_MARGIN \
  CTS_HOLD_BUFFER_PERCENT ROUTE_LAYER_ADJUSTMENT ROUTE_HOLD_MARGIN ROUTE_SETUP_MARGIN ROUTE_SLEW_MARGIN ROUTE_CAP_MARGIN \
  DETAILED_ROUTE_ITERATIONS \
  ROUTE_STOP_WNS

CTS_SETTINGS = --setting CTS_WIRE_LAYER=$(CTS_WIRE_LAYER) --setting "CTS_ROOT_BUFFER=$(CTS_ROOT_BUFFER)" \
  --setting "CTS_BUFFERS=$(CTS_BUFFERS)" --setting CTS_MACRO_BUFFER=$(CTS_MACRO_BUFFER) \
  --setting CTS_MACRO_LEVELS=$(CTS_MACRO_LEVELS) --setting CTS_SINK_BUFFER=$(CTS_SINK_BUFFER) \
  --setting CTS_SINK_SLEW_LIMIT=$(CTS_SINK_SLEW_LIMIT) --setting CTS_CONFIG_MUX=$(CTS_CONFIG_MUX) \
  --setting CTS_BALANCE_BUFFER=$(CTS_BALANCE_BUFFER) --setting CTS_BALANCE_LIMIT=$(CTS_BALANCE_LIMIT) \
  --setting CTS_SETUP_MARGIN=$(CTS_SETUP_MARGIN) --setting CTS_HOLD_MARGIN=$(CTS_HOLD_MARGIN) \
  --setting CTS_HOLD_SETUP_MARGIN=$(CTS_HOLD_SETUP_MARGIN) \
  --setting CTS_HOLD_BUFFER_PERCENT=$(CTS_HOLD_BUFFER_PERCENT) --setting CTS_PORT_OFFSET=$(CTS_PORT_OFFSET) \
  --setting CTS_PORT_TARGET=$(CTS_PORT_TARGET) --setting CTS_PORT_TAP_LOADS=$(CTS_PORT_TAP_LOADS) \
  --setting CTS_PORT_RADIUS=$(CTS_PORT_RADIUS) --setting CTS_GATE_STEP=$(CTS_GATE_STEP) \
  --setting CTS_GATE_TOLERANCE=$(CTS_GATE_TOLERANCE) --setting CTS_GATE_BUFFER_LIMIT=$(CTS_GATE_BUFFER_LIMIT) \
  --setting ECO_HOLD_BUFFER=$(ECO_HOLD_BUFFER) --setting ECO_HOLD_BUFFER_DELAY=$(ECO_HOLD_BUFFER_DELAY) \
  --setting ECO_HOLD_BUFFER_HOLD_DELAY=$(ECO_HOLD_BUFFER_HOLD_DELAY) --setting ECO_HOLD_CHAIN=$(ECO_HOLD_CHAIN)

# Clock trees, macro clocks, balance of the two domains, then setup and hold repair
cts: $(LAYOUT_DIR)/6_cts.odb

$(STAMP_DIR)/cts: $(LAYOUT_DIR)/5_scan_enable.odb flow/cts.tcl flow/hold_repair.tcl flow/shift_hold_list.tcl flow/report_corner.tcl $(FUNC_SDC) $(SHIFT_SDC) $(KIT_TCL) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(PLACE_SETTINGS) $(CTS_SETTINGS)

$(LAYOUT_DIR)/6_cts.odb: $(STAMP_DIR)/cts
	@mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	LAYOUT_DIR=$(LAYOUT_DIR) IN_DB=$(LAYOUT_DIR)/5_scan_enable.odb SDC_FILE=$(FUNC_SDC) \
	  $(call LAYOUT_LOGGED,6_cts,flow/cts.tcl)
	@grep "^cts:" $(LAYOUT_DIR)/logs/6_cts.log
	@$(call CORNER_REPORTS,$@,)

ROUTE_SETTINGS = --setting ROUTE_LAYER_ADJUSTMENT=$(ROUTE_LAYER_ADJUSTMENT) \
  --setting ROUTE_HOLD_MARGIN=$(ROUTE_HOLD_MARGIN) --setting ROUTE_SETUP_MARGIN=$(ROUTE_SETUP_MARGIN) \
  --setting ROUTE_HOLD_SETUP_MARGIN=$(ROUTE_HOLD_SETUP_MARGIN) \
  --setting DETAILED_ROUTE_ITERATIONS=$(DETAILED_ROUTE_ITERATIONS) --setting ROUTE_STOP_WNS=$(ROUTE_STOP_WNS) \
  --setting ROUTE_SLEW_MARGIN=$(ROUTE_SLEW_MARGIN) --setting ROUTE_CAP_MARGIN=$(ROUTE_CAP_MARGIN)

# Global route, repair, fill, detailed route, parasitics and the final netlist
route: $(LAYOUT_DIR)/7_routed.odb

$(STAMP_DIR)/route: $(LAYOUT_DIR)/6_cts.odb flow/route.tcl flow/enable_tree.tcl flow/hold_repair.tcl flow/shift_hold_list.tcl flow/report_corner.tcl $(FUNC_SDC) $(SHIFT_SDC) $(KIT_TCL) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(PLACE_SETTINGS) $(CTS_SETTINGS) $(ROUTE_SETTINGS)

$(LAYOUT_DIR)/7_routed.odb: $(STAMP_DIR)/route
	@mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	LAYOUT_DIR=$(LAYOUT_DIR) IN_DB=$(LAYOUT_DIR)/6_cts.odb SDC_FILE=$(FUNC_SDC) \
	  $(call LAYOUT_LOGGED,7_routed,flow/route.tcl)
	@grep "^route:" $(LAYOUT_DIR)/logs/7_routed.log
	@$(call CORNER_REPORTS,$@,$(LAYOUT_DIR)/7_routed.spef)

ECO_SETTINGS = --setting ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) --setting ECO_SETUP_TARGET=$(ECO_SETUP_TARGET) --setting ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  --setting ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) --setting ECO_HOLD_BUFFER=$(ECO_HOLD_BUFFER) \
  --setting ECO_HOLD_BUFFER_DELAY=$(ECO_HOLD_BUFFER_DELAY) \
  --setting ECO_HOLD_BUFFER_HOLD_DELAY=$(ECO_HOLD_BUFFER_HOLD_DELAY) --setting ECO_HOLD_CHAIN=$(ECO_HOLD_CHAIN) \
  --setting ECO_GATE_BUFFER=$(ECO_GATE_BUFFER) --setting ECO_GATE_TOLERANCE=$(ECO_GATE_TOLERANCE) \
  --setting ECO_GATE_BUFFER_LIMIT=$(ECO_GATE_BUFFER_LIMIT) --setting ECO_GATE_SETUP_KEEP=$(ECO_GATE_SETUP_KEEP) \
  --setting ECO_ROUNDS=$(ECO_ROUNDS) --setting ECO_MIN_GAIN=$(ECO_MIN_GAIN)
export ECO_ROUNDS ECO_MIN_GAIN ECO_SETUP_MARGIN ECO_SETUP_TARGET ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_HOLD_BUFFER ECO_HOLD_BUFFER_DELAY ECO_HOLD_BUFFER_HOLD_DELAY ECO_HOLD_CHAIN \
  ECO_GATE_BUFFER ECO_GATE_TOLERANCE ECO_GATE_BUFFER_LIMIT ECO_GATE_SETUP_KEEP

# Timing ECO on the routed database, which copies it when both margins are met
eco: $(LAYOUT_DIR)/8_eco.odb

$(STAMP_DIR)/eco: $(LAYOUT_DIR)/7_routed.odb flow/eco.tcl flow/wire_ends.tcl flow/hold_repair.tcl flow/shift_hold_list.tcl flow/report_corner.tcl $(FUNC_SDC) $(SHIFT_SDC) $(KIT_TCL) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(PLACE_SETTINGS) $(ROUTE_SETTINGS) $(ECO_SETTINGS)

$(LAYOUT_DIR)/8_eco.odb: $(STAMP_DIR)/eco
	@mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	@rm -f $(LAYOUT_DIR)/8_eco_r*
	@base=$(LAYOUT_DIR)/7_routed; previous=""; shortfall=""; \
	for round in $$(seq 1 $$(( $(ECO_ROUNDS) + 1 ))); do \
	  previous_shortfall=$$shortfall; taken_off=""; \
	  for attempt in 1 2 3 4 5 6; do \
	    ECO_ROUND=$$round ECO_PREVIOUS_SHORTFALL=$$previous_shortfall ECO_CHECK_ONLY=$$(( round > $(ECO_ROUNDS) )) \
	      ECO_TAKE_OFF_NETS="$$taken_off" LAYOUT_DIR=$(LAYOUT_DIR) IN_DB=$$base.odb SPEF_FILE=$$base.spef SDC_FILE=$(FUNC_SDC) \
	      $(call LAYOUT_LOGGED,8_eco_r$$round.$$attempt,flow/eco.tcl); \
	    grep "^eco:" $(LAYOUT_DIR)/logs/8_eco_r$$round.$$attempt.log; \
	    read verdict shortfall < $(LAYOUT_DIR)/8_eco_r$$round.status || exit 1; \
	    net=$$(sed -n "s/.*RSZ-0074\] Failed to build tree from global routes for pin '[^']*' and net '\([^']*\)'.*/\1/p" \
	      $(LAYOUT_DIR)/logs/8_eco_r$$round.$$attempt.log | tail -n 1); \
	    if [ "$$verdict" != stopped ] || [ -z "$$net" ]; then break; fi; \
	    echo "eco: round $$round tried again with the wire of $$net taken off"; taken_off="$$taken_off $$net"; \
	  done; \
	  if [ "$$verdict" = no-gain ]; then base=$$previous; break; fi; \
	  if [ "$$verdict" != repaired ]; then break; fi; \
	  previous=$$base; base=$(LAYOUT_DIR)/8_eco_r$$round; \
	done; \
	echo "eco: the stage ends on $$base"; \
	for suffix in odb def v spef; do cp $$base.$$suffix $(LAYOUT_DIR)/8_eco.$$suffix.tmp || exit 1; done; \
	for suffix in def v spef odb; do mv $(LAYOUT_DIR)/8_eco.$$suffix.tmp $(LAYOUT_DIR)/8_eco.$$suffix; done
	@$(call CORNER_REPORTS,$@,$(LAYOUT_DIR)/8_eco.spef)

LEAKAGE_SETTINGS = --setting LEAKAGE_SETUP_MARGIN=$(LEAKAGE_SETUP_MARGIN) --setting LEAKAGE_SETUP_GIVE=$(LEAKAGE_SETUP_GIVE) \
  --setting LEAKAGE_MAX_SLEW=$(LEAKAGE_MAX_SLEW) \
  --setting LEAKAGE_HOLD_MARGIN=$(LEAKAGE_HOLD_MARGIN) --setting "LEAKAGE_STEPS=$(LEAKAGE_STEPS)"
export LEAKAGE_SETUP_MARGIN LEAKAGE_SETUP_GIVE LEAKAGE_MAX_SLEW LEAKAGE_HOLD_MARGIN LEAKAGE_STEPS

# Leakage recovery: slower flavours on the routed cells that have the slack
leakage: $(LAYOUT_DIR)/9_leakage.odb

$(STAMP_DIR)/leakage: $(LAYOUT_DIR)/8_eco.odb flow/leakage.tcl flow/report_corner.tcl scripts/hold_buffers.py $(FUNC_SDC) $(KIT_TCL) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(LEAKAGE_SETTINGS)

$(LAYOUT_DIR)/9_leakage.odb: $(STAMP_DIR)/leakage
	LAYOUT_DIR=$(LAYOUT_DIR) IN_DB=$(LAYOUT_DIR)/8_eco.odb SPEF_FILE=$(LAYOUT_DIR)/8_eco.spef SDC_FILE=$(FUNC_SDC) \
	  $(call LAYOUT_LOGGED,9_leakage,flow/leakage.tcl)
	@grep "^leakage:" $(LAYOUT_DIR)/logs/9_leakage.log
	@$(call CORNER_REPORTS,$@,$(LAYOUT_DIR)/9_leakage.spef)
	@$(PYTHON3) scripts/hold_buffers.py cts=$(LAYOUT_DIR)/6_cts.def route=$(LAYOUT_DIR)/7_routed.def \
	  $$(ls $(LAYOUT_DIR)/8_eco_r*.def 2>/dev/null | sort -V | sed -E 's|^(.*/8_eco_(r[0-9]+)\.def)$$|eco_\2=\1|') \
	  leakage=$(LAYOUT_DIR)/9_leakage.def --out $(LAYOUT_DIR)/reports/hold_buffers.rpt

# Layout stream and the final database
gds: $(FINAL_DIR)/wetzlar_hist.gds

$(STAMP_DIR)/gds: $(LAYOUT_DIR)/9_leakage.odb flow/stream_gds.py flow/final_names.tcl $(KIT_TCL) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(FINAL_DIR)/wetzlar_hist.gds: $(STAMP_DIR)/gds
	@mkdir -p $(FINAL_DIR)
	IN_DB=$(LAYOUT_DIR)/9_leakage.odb OUT_DB=$(FINAL_DIR)/wetzlar_hist.odb OUT_NETLIST=$(FINAL_DIR)/wetzlar_hist.v \
	  OUT_SPEF=$(FINAL_DIR)/wetzlar_hist.spef $(call LAYOUT_LOGGED,10_final,flow/final_names.tcl)
	@grep "^final:" $(LAYOUT_DIR)/logs/10_final.log
	$(PYTHON_EXE) flow/stream_gds.py --kit $(KIT_TCL) --def $(LAYOUT_DIR)/9_leakage.def --top $(DESIGN_TOP) --out $@ \
	  2>&1 | tee $(LAYOUT_DIR)/logs/10_gds.log; test $${PIPESTATUS[0]} -eq 0

# Sign-off run and the project's own checks; both run, and either fails the target
signoff: $(FINAL_DIR)/wetzlar_hist.gds
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(THREADS) --out $(BUILD)/signoff/full || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# Checks on every saved database through global placement
CHECK_STAGE = STAGE_CHECKS="$(2)" CHECK_DB=$(1) SDC_FILE=$(FUNC_SDC) CHECK_DIR=$(CHECK_DIR)/$(basename $(notdir $(1))) \
  $(OPENROAD_RUN) -log $(CHECK_DIR)/$(basename $(notdir $(1))).log flow/check_stage.tcl > /dev/null; \
  status=$$?; grep "^check_stage:" $(CHECK_DIR)/$(basename $(notdir $(1))).log; exit $$status

STAGE_DATABASES := $(PLACE_DIR)/0_scan.odb $(PLACE_DIR)/1_floorplan.odb $(PLACE_DIR)/2_pdn.odb $(PLACE_DIR)/3_gpl.odb

check-stages: $(PLACE_DIR)/3_gpl.odb
	@mkdir -p $(CHECK_DIR)
	@$(call CHECK_STAGE,$(PLACE_DIR)/1_floorplan.odb,macros)
	@$(call CHECK_STAGE,$(PLACE_DIR)/2_pdn.odb,macros supplies grid)
	@$(call CHECK_STAGE,$(PLACE_DIR)/3_gpl.odb,sdc macros supplies)
	$(PYTHON3) scripts/check_withdrawn.py $(SYNTH_NETLIST) $(STAGE_DATABASES)

ci-flow: check-stages

check-placed: $(PLACE_DIR)/4_placed.odb
	@mkdir -p $(CHECK_DIR)
	@$(call CHECK_STAGE,$(PLACE_DIR)/4_placed.odb,sdc macros supplies grid placement)
	$(PYTHON3) scripts/check_withdrawn.py $(PLACE_DIR)/4_placed.odb

# Each stage check must fail on a broken input
check-stage-selftest: $(PLACE_DIR)/2_pdn.odb
	@bash scripts/check_stage_selftest.sh

# Floorplan and scan targets, with the check's own failing cases
check-floorplan: $(PLACE_DIR)/4_placed.odb
	$(PYTHON3) scripts/check_floorplan.py --kit $(KIT_TCL) --floorplan $(PLACE_DIR)/1_floorplan.def \
	  --placed $(PLACE_DIR)/4_placed.def --utilization $(CORE_UTILIZATION) --aspect $(ASPECT_RATIO) \
	  --halo $(MACRO_HALO) --max-routing-layer $(MAX_ROUTING_LAYER)
	$(PYTHON3) scripts/check_floorplan.py --self-test --kit $(KIT_TCL) --floorplan $(PLACE_DIR)/1_floorplan.def \
	  --placed $(PLACE_DIR)/4_placed.def --utilization $(CORE_UTILIZATION) --aspect $(ASPECT_RATIO) \
	  --halo $(MACRO_HALO) --max-routing-layer $(MAX_ROUTING_LAYER) --scratch $(PLACE_DIR)/selftest

# Continuous integration
test-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff-function

test-early: $(PLACE_DIR)/3_gpl.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(THREADS) --early $(PLACE_DIR)/3_gpl.odb --out $(CI_DIR)/signoff-early

TEST_STEPS := test-function gate-compare gate-compare-selftest ci-flow test-early check-placed check-floorplan \
  check-stage-selftest check-withdrawn-selftest

test:
	@passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
	  echo "test: $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "test: PASS $$step ($$(( $$(date +%s) - start )) s)"; \
	  else \
	    failed=$$((failed + 1)); echo "test: FAIL $$step ($$(( $$(date +%s) - start )) s)"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean-layout:
	rm -rf $(LAYOUT_DIR) $(FINAL_DIR) $(STAMP_DIR)/stitch $(STAMP_DIR)/cts $(STAMP_DIR)/route $(STAMP_DIR)/gds

clean-place:
	rm -rf $(PLACE_DIR) $(STAMP_DIR)/scan $(STAMP_DIR)/floorplan $(STAMP_DIR)/pdn $(STAMP_DIR)/global $(STAMP_DIR)/place

FORCE:

# The README's layout picture, from the routed run's image (ImageMagick)
picture:
	@test -f $(LAYOUT_DIR)/7_routed.png || { echo "picture: no $(LAYOUT_DIR)/7_routed.png, run make route"; exit 1; }
	convert $(LAYOUT_DIR)/7_routed.png -resize 900x -strip PNG8:doc/images/routed.png
