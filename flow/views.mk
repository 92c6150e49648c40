# Hand-off views

VIEWS_DIR := $(BUILD)/views
VIEWS_WORK_DIR := $(VIEWS_DIR)/work
VIEWS_LOG_DIR := $(VIEWS_DIR)/logs
VIEWS_CORNERS := SS TT FF
VIEWS_SUPPLY_LAYER := M9
# One OpenROAD run at a time, each on two threads
VIEWS_THREADS := 2

VIEWS_DB := $(FINAL_DIR)/$(DESIGN_TOP).odb
VIEWS_SPEF := $(FINAL_DIR)/$(DESIGN_TOP).spef
VIEWS_PIN_ORDER := $(PLACE_DIR)/pin_order.txt
VIEWS_MODEL_SDC := $(VIEWS_WORK_DIR)/func_model.sdc
VIEWS_LEF := $(VIEWS_DIR)/$(DESIGN_TOP).lef
VIEWS_LIBS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).lib)
# Copies, as source:copy
VIEWS_COPIES := $(FINAL_DIR)/$(DESIGN_TOP).v:$(VIEWS_DIR)/$(DESIGN_TOP).v \
  $(VIEWS_SPEF):$(VIEWS_DIR)/$(DESIGN_TOP).spef \
  $(FINAL_DIR)/$(DESIGN_TOP).gds:$(VIEWS_DIR)/$(DESIGN_TOP).gds \
  $(FUNC_SDC):$(VIEWS_DIR)/$(DESIGN_TOP)_func.sdc \
  flow/sdc/shift.sdc:$(VIEWS_DIR)/$(DESIGN_TOP)_shift.sdc

# Run an OpenROAD script with its log under the views folder
VIEWS_OPENROAD = THREADS=$(VIEWS_THREADS) $(OPENROAD) -no_splash -no_init -threads $(VIEWS_THREADS) -exit \
  -log $(VIEWS_LOG_DIR)/$(1).log $(2) > /dev/null || \
  { tail -n 30 $(VIEWS_LOG_DIR)/$(1).log; echo "views: $(1) failed, see $(VIEWS_LOG_DIR)/$(1).log"; exit 1; }

VIEWS_CHECK_ARGS = --dir $(VIEWS_DIR) --top $(DESIGN_TOP) --corners $(VIEWS_CORNERS) \
  --model-sdc $(VIEWS_MODEL_SDC) --source-sdc $(FUNC_SDC) --supply-layer $(VIEWS_SUPPLY_LAYER) \
  $(foreach pair,$(VIEWS_COPIES),--copy $(subst :, ,$(pair))) \
  $(if $(wildcard $(VIEWS_PIN_ORDER)),--copy $(VIEWS_PIN_ORDER) $(VIEWS_DIR)/pin_order.txt)

.PHONY: views views-selftest

# These read the final views without remaking them, so that no hand-off starts the flow
views:
	@for input in $(KIT_TCL) $(VIEWS_DB) $(foreach pair,$(VIEWS_COPIES),$(firstword $(subst :, ,$(pair)))); do \
	  test -s $$input || { echo "views: no $$input, run make gds first"; exit 1; }; \
	done
	@rm -rf $(VIEWS_WORK_DIR) $(VIEWS_LOG_DIR)
	@rm -f $(VIEWS_LEF) $(VIEWS_LIBS) $(VIEWS_DIR)/pin_order.txt $(foreach pair,$(VIEWS_COPIES),$(lastword $(subst :, ,$(pair))))
	@mkdir -p $(VIEWS_WORK_DIR) $(VIEWS_LOG_DIR)

	@echo "views: model constraints"
	@$(PYTHON3) scripts/views_sdc.py $(FUNC_SDC) $(VIEWS_MODEL_SDC)

	@echo "views: copies"
	@for pair in $(VIEWS_COPIES); do \
	  cp $${pair%%:*} $${pair#*:} && echo "views: wrote $${pair#*:}" || exit 1; \
	done
	@if test -f $(VIEWS_PIN_ORDER); then \
	  cp $(VIEWS_PIN_ORDER) $(VIEWS_DIR)/pin_order.txt && echo "views: wrote $(VIEWS_DIR)/pin_order.txt"; \
	else \
	  echo "views: no $(VIEWS_PIN_ORDER), so no pin order"; \
	fi

	@echo "views: abstract LEF"
	@IN_DB=$(VIEWS_DB) OUT_FILE=$(VIEWS_LEF) $(call VIEWS_OPENROAD,lef,flow/views_lef.tcl)
	@grep "^views:" $(VIEWS_LOG_DIR)/lef.log

	@for corner in $(VIEWS_CORNERS); do \
	  echo "views: timing model at $$corner"; start=$$(date +%s); \
	  CORNER=$$corner IN_DB=$(VIEWS_DB) SPEF_FILE=$(VIEWS_SPEF) SDC_FILE=$(VIEWS_MODEL_SDC) \
	    OUT_FILE=$(VIEWS_WORK_DIR)/$(DESIGN_TOP)_$$corner.lib $(call VIEWS_OPENROAD,model_$$corner,flow/views.tcl); \
	  grep "^views:" $(VIEWS_LOG_DIR)/model_$$corner.log; \
	  $(PYTHON3) scripts/views_supply_pins.py $(VIEWS_WORK_DIR)/$(DESIGN_TOP)_$$corner.lib \
	    $(VIEWS_DIR)/$(DESIGN_TOP)_$$corner.lib || exit 1; \
	  echo "views: $$corner done in $$(( $$(date +%s) - start )) s"; \
	done

	@echo "views: read-back"
	@LEF_FILE=$(VIEWS_LEF) LIB_FILES="$(VIEWS_LIBS)" $(call VIEWS_OPENROAD,readback,flow/views_readback.tcl)
	@grep "^views:" $(VIEWS_LOG_DIR)/readback.log

	@echo "views: check"
	@$(PYTHON3) scripts/views_check.py $(VIEWS_CHECK_ARGS)

# The check must fail on each broken view
views-selftest:
	@test -s $(VIEWS_LEF) || { echo "views: no $(VIEWS_LEF), run make views first"; exit 1; }
	$(PYTHON3) scripts/views_check.py $(VIEWS_CHECK_ARGS) --self-test $(VIEWS_WORK_DIR)/selftest
