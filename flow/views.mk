# Hand-off views

VIEWS_DIR := $(BUILD)/views
VIEWS_WORK_DIR := $(VIEWS_DIR)/work
VIEWS_LOG_DIR := $(VIEWS_DIR)/logs
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift
VIEWS_SDC_func := $(FUNC_SDC)
VIEWS_SDC_shift := flow/sdc/shift.sdc
VIEWS_COVER_LAYERS := M1 M2 M3 M4 M5 M6 M7
VIEWS_GRID_LAYERS := M8 M9
# Output loads of the clock-to-output tables (fF), the kit's own
VIEWS_LOADS := 1.44 2.88 5.76 11.52 23.04 46.08 92.16
VIEWS_SUPPLY_LAYER := M9
# Models against the routed block at the constraints' output load (ps)
VIEWS_TOLERANCE := --tolerance-c2q 2 --tolerance-check 0.5
STA ?= sta

# Up to three OpenROAD sessions at a time, which share the THREADS given
VIEWS_JOBS := $(shell echo $$(( $(THREADS) < 3 ? $(THREADS) : 3 )))
VIEWS_SESSION_THREADS := $(shell echo $$(( $(THREADS) / $(VIEWS_JOBS) )))

VIEWS_DB := $(FINAL_DIR)/$(DESIGN_TOP).odb
VIEWS_PIN_ORDER := $(PLACE_DIR)/pin_order.txt
VIEWS_LEF := $(VIEWS_DIR)/$(DESIGN_TOP).lef
VIEWS_PAIRS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode).$(corner)))
# Copies, as source:copy
VIEWS_COPIES := $(FINAL_DIR)/$(DESIGN_TOP).v:$(VIEWS_DIR)/$(DESIGN_TOP).v \
  $(FINAL_DIR)/$(DESIGN_TOP).spef:$(VIEWS_DIR)/$(DESIGN_TOP).spef \
  $(FINAL_DIR)/$(DESIGN_TOP).gds:$(VIEWS_DIR)/$(DESIGN_TOP).gds \
  $(VIEWS_SDC_func):$(VIEWS_DIR)/$(DESIGN_TOP)_func.sdc \
  $(VIEWS_SDC_shift):$(VIEWS_DIR)/$(DESIGN_TOP)_shift.sdc \
  $(VIEWS_PIN_ORDER):$(VIEWS_DIR)/pin_order.txt

# Run an OpenROAD script with its log under the views folder
VIEWS_OPENROAD = THREADS=$(VIEWS_SESSION_THREADS) GATE_LIB_DIR=$(VIEWS_WORK_DIR)/lib IN_DB=$(VIEWS_DB) \
  SPEF_FILE=$(VIEWS_DIR)/$(DESIGN_TOP).spef $(OPENROAD) -no_splash -no_init -threads $(VIEWS_SESSION_THREADS) -exit \
  -log $(VIEWS_LOG_DIR)/$(1).log $(2) > /dev/null || \
  { tail -n 30 $(VIEWS_LOG_DIR)/$(1).log; echo "views: $(1) failed, see $(VIEWS_LOG_DIR)/$(1).log"; exit 1; }

VIEWS_CHECK_ARGS = --dir $(VIEWS_DIR) --work $(VIEWS_WORK_DIR) --top $(DESIGN_TOP) --kit $(KIT_TCL) \
  --modes $(VIEWS_MODES) --corners $(VIEWS_CORNERS) --supply-layer $(VIEWS_SUPPLY_LAYER) \
  --cover-layers $(VIEWS_COVER_LAYERS) --grid-layers $(VIEWS_GRID_LAYERS) --sta $(STA) --openroad $(OPENROAD) \
  $(VIEWS_TOLERANCE) $(foreach pair,$(VIEWS_COPIES),--copy $(subst :, ,$(pair)))

.PHONY: views views-sessions views-selftest

# These read the final views without remaking them, so that no hand-off starts the flow
views:
	@for input in $(KIT_TCL) $(VIEWS_DB) $(foreach pair,$(VIEWS_COPIES),$(firstword $(subst :, ,$(pair)))); do \
	  test -s $$input || { echo "views: no $$input, run make gds first"; exit 1; }; \
	done
	@rm -rf $(VIEWS_DIR)
	@mkdir -p $(VIEWS_WORK_DIR) $(VIEWS_LOG_DIR)
	@start=$$(date +%s); \
	echo "views: copies"; \
	for pair in $(VIEWS_COPIES); do \
	  cp $${pair%%:*} $${pair#*:} && echo "views: wrote $${pair#*:}" || exit 1; \
	done; \
	echo "views: clock gate arcs"; \
	$(PYTHON3) scripts/views_libs.py --out $(VIEWS_WORK_DIR)/lib $(wildcard $(KIT_DIR)/lib/*_SEQ_*.lib) || exit 1; \
	echo "views: $(words $(VIEWS_PAIRS)) models and the abstract, $(VIEWS_JOBS) sessions at a time on $(VIEWS_SESSION_THREADS) thread(s) each"; \
	$(MAKE) --no-print-directory -j$(VIEWS_JOBS) --output-sync=target views-sessions || exit 1; \
	echo "views: check"; \
	$(PYTHON_EXE) scripts/views_check.py $(VIEWS_CHECK_ARGS) || exit 1; \
	echo "views: done in $$(( $$(date +%s) - start )) s"

views-sessions: $(VIEWS_WORK_DIR)/lef.done $(addprefix $(VIEWS_WORK_DIR)/,$(addsuffix .done,$(VIEWS_PAIRS)))

# Abstract, supply netlist and layout facts
$(VIEWS_WORK_DIR)/lef.done:
	@set -e; start=$$(date +%s); \
	RAW_LEF=$(VIEWS_WORK_DIR)/raw.lef SUPPLY_NETLIST=$(VIEWS_DIR)/$(DESIGN_TOP)_pg.v \
	  FACTS_FILE=$(VIEWS_WORK_DIR)/layout.facts GRID_LAYERS="$(VIEWS_GRID_LAYERS)" \
	  $(call VIEWS_OPENROAD,lef,flow/views_lef.tcl); \
	grep "^views:" $(VIEWS_LOG_DIR)/lef.log; \
	$(PYTHON3) scripts/views_lef.py $(VIEWS_WORK_DIR)/raw.lef $(VIEWS_WORK_DIR)/layout.facts $(VIEWS_LEF) \
	  --top $(DESIGN_TOP) --cover $(VIEWS_COVER_LAYERS); \
	touch $@; \
	echo "views: abstract done in $$(( $$(date +%s) - start )) s"

# Constraints as signed off, their self-contained copy, then the late and early models of one mode and corner
$(VIEWS_WORK_DIR)/%.done:
	@set -e; start=$$(date +%s); \
	mode=$(basename $*); corner=$(patsubst .%,%,$(suffix $*)); source=$(VIEWS_SDC_$(basename $*)); \
	name=$(DESIGN_TOP)_$${mode}_$${corner}; \
	MODE=$$mode CORNER=$$corner SDC_FILE=$$source BUDGET_VARIABLES="$$($(PYTHON3) scripts/views_sdc.py budgets $$source)" \
	  REFERENCE_FILE=$(VIEWS_WORK_DIR)/$*.references OUT_SDC=$(VIEWS_WORK_DIR)/$*.signoff.sdc \
	  $(call VIEWS_OPENROAD,sdc.$*,flow/views_sdc.tcl); \
	grep "^views:" $(VIEWS_LOG_DIR)/sdc.$*.log; \
	$(PYTHON3) scripts/views_sdc.py standalone $$source $(VIEWS_WORK_DIR)/$*.references $(VIEWS_DIR)/$$name.sdc \
	  --corner $$corner; \
	$(PYTHON3) scripts/views_sdc.py model $(VIEWS_DIR)/$$name.sdc $(VIEWS_WORK_DIR)/$*.model.sdc; \
	MODE=$$mode CORNER=$$corner SDC_FILE=$(VIEWS_WORK_DIR)/$*.model.sdc LIBRARY_NAME=$${name}_late \
	  OUT_FILE=$(VIEWS_WORK_DIR)/$*.model.lib FIGURES_FILE=$(VIEWS_WORK_DIR)/$*.figures LOADS="$(VIEWS_LOADS)" \
	  SWEEP_PREFIX=$(VIEWS_WORK_DIR)/$*.sweep $(call VIEWS_OPENROAD,model.$*,flow/views.tcl); \
	grep "^views:" $(VIEWS_LOG_DIR)/model.$*.log; \
	$(PYTHON3) scripts/views_supply_pins.py $(VIEWS_WORK_DIR)/$*.model.lib $(VIEWS_WORK_DIR)/$*.supplies.lib; \
	$(PYTHON3) scripts/views_tables.py $(VIEWS_WORK_DIR)/$*.supplies.lib $(VIEWS_WORK_DIR)/$*.sweep --loads $(VIEWS_LOADS) \
	  --late $${name}_late $(VIEWS_DIR)/$${name}_late.lib --early $${name}_early $(VIEWS_DIR)/$${name}_early.lib; \
	touch $@; \
	echo "views: $$mode $$corner done in $$(( $$(date +%s) - start )) s"

# The check must fail on each broken view
views-selftest:
	@test -s $(VIEWS_LEF) || { echo "views: no $(VIEWS_LEF), run make views first"; exit 1; }
	@start=$$(date +%s); \
	$(PYTHON_EXE) scripts/views_check.py $(VIEWS_CHECK_ARGS) --self-test $(VIEWS_WORK_DIR)/selftest || exit 1; \
	echo "views: self-test done in $$(( $$(date +%s) - start )) s"
