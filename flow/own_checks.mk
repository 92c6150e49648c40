# Project checks beside the sign-off run

OWN_DIR := $(BUILD)/own-checks
OWN_THREADS ?= 3
OWN_MODELS := $(OWN_DIR)/models/liberty_cells.v
OWN_PLACED_NETLIST := $(OWN_DIR)/placed/4_placed.v
OWN_SELFTEST_DIR := $(OWN_DIR)/selftest

# Inputs: the final views by default
OWN_NETLIST ?= $(FINAL_DIR)/$(DESIGN_TOP).v
OWN_DB ?= $(FINAL_DIR)/$(DESIGN_TOP).odb
OWN_SPEF ?= $(FINAL_DIR)/$(DESIGN_TOP).spef
OWN_CLOCK_TREE ?= 1
OWN_CHAIN_LIST ?= $(LAYOUT_DIR)/scan_chains.txt
OWN_VT_INPUT ?= $(OWN_DB)
OWN_CLOCK_DB ?= $(OWN_DB)
OWN_CLOCK_SPEF ?= $(OWN_SPEF)

# Limits of the specification
OWN_SLVT_MAX_PCT := 25
OWN_IDLE_MAX_PCT := 15
OWN_CHAIN_MAX := 500
OWN_CLOCK_LIMIT_PCT := 5
OWN_CLOCK_LIMIT_PS := 30

OWN_TAG = $(basename $(notdir $(1)))
OWN_MAKE ?= $(MAKE) --no-print-directory
OWN_OPENROAD_PYTHON := $(OPENROAD) -python -no_splash -no_init -threads 1 -exit

.PHONY: own-models own-xcheck own-scan-chains own-scan-shift own-vt-share own-idle-power own-clock-insertion own-scan-report \
  own-checks own-checks-placed own-checks-selftest

# Kit cell models from Liberty
own-models: $(OWN_MODELS)

# These read the kit and the placed database without remaking them, so that no check starts the flow
$(OWN_MODELS): scripts/cell_models.tcl
	@test -f $(KIT_TCL) || { echo "own-checks: no $(KIT_TCL), run make kit"; exit 1; }
	@mkdir -p $(dir $@)
	KIT_TCL=$(KIT_TCL) MODEL_FILE=$@ $(YOSYS) -q -c scripts/cell_models.tcl

# Rewritten whenever the database changes, and left alone otherwise
$(OWN_PLACED_NETLIST): scripts/write_netlist.tcl FORCE
	@test -f $(PLACE_DIR)/4_placed.odb || { echo "own-checks: no $(PLACE_DIR)/4_placed.odb, run make place"; exit 1; }
	@mkdir -p $(dir $@)
	@IN_DB=$(PLACE_DIR)/4_placed.odb OUT_NETLIST=$@.new $(OPENROAD) -no_splash -no_init -threads 1 -exit \
	  scripts/write_netlist.tcl > /dev/null
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "own-checks: wrote $@"; fi

# Control outputs known after reset, in four-state simulation
own-xcheck: $(OWN_MODELS)
	$(PYTHON3) scripts/run_xcheck.py --netlist $(OWN_NETLIST) --models $(OWN_MODELS) \
	  --out $(OWN_DIR)/xcheck/$(call OWN_TAG,$(OWN_NETLIST))

# Chain count and lengths
own-scan-chains:
	$(PYTHON3) scripts/scan_chains.py $(OWN_NETLIST) --chains $(SCAN_CHAINS) --max-length $(OWN_CHAIN_MAX) \
	  $(if $(OWN_CHAIN_LIST),--chain-list $(OWN_CHAIN_LIST))

# A pattern shifted through every chain
own-scan-shift: $(OWN_MODELS)
	$(PYTHON3) scripts/run_scan_shift.py --netlist $(OWN_NETLIST) --models $(OWN_MODELS) \
	  $(if $(OWN_CHAIN_LIST),--chain-list $(OWN_CHAIN_LIST)) --out $(OWN_DIR)/scan/$(call OWN_TAG,$(OWN_NETLIST))

# SLVT share of the standard cells
own-vt-share:
	$(if $(filter %.odb,$(OWN_VT_INPUT)),$(OWN_OPENROAD_PYTHON),$(PYTHON3)) scripts/vt_share.py $(OWN_VT_INPUT) \
	  --max-pct $(OWN_SLVT_MAX_PCT)

# Standard-cell power at idle over full load, from the workload run, judged at SS
own-idle-power: $(OWN_MODELS)
	$(PYTHON3) scripts/idle_power.py --netlist $(OWN_NETLIST) --db $(OWN_DB) $(if $(OWN_SPEF),--spef $(OWN_SPEF)) \
	  $(if $(filter 1,$(OWN_CLOCK_TREE)),--clock-tree) --models $(OWN_MODELS) --kit $(KIT_TCL) --sdc $(FUNC_SDC) \
	  --max-pct $(OWN_IDLE_MAX_PCT) --threads $(OWN_THREADS) --out $(OWN_DIR)/power/$(call OWN_TAG,$(OWN_NETLIST))

# Insertion delay and skew by clock at SS, TT and FF, and the two domains against each other
own-clock-insertion:
	$(PYTHON3) scripts/clock_insertion.py --db $(OWN_CLOCK_DB) $(if $(OWN_CLOCK_SPEF),--spef $(OWN_CLOCK_SPEF)) \
	  --kit $(KIT_TCL) --sdc $(FUNC_SDC) --wire-layer $(CTS_WIRE_LAYER) --limit-pct $(OWN_CLOCK_LIMIT_PCT) \
	  --limit-ps $(OWN_CLOCK_LIMIT_PS) --threads $(OWN_THREADS) --out $(OWN_DIR)/clock/$(call OWN_TAG,$(OWN_CLOCK_DB))

# Scan mode report at SS, TT and FF, each corner in a session of its own: the scan-enable
# tree's insertion and spread at the SE pins, and the worst scan-enable, clock gate and
# capture paths (flow/scan_report.tcl). It fails where it cannot read a class, not on a
# slack, which the sign-off run judges.
OWN_SCAN_DB ?= $(OWN_DB)
OWN_SCAN_SPEF ?= $(OWN_SPEF)
OWN_SCAN_SDC ?= flow/sdc/shift.sdc
OWN_SCAN_CORNERS ?= SS TT FF

own-scan-report:
	@mkdir -p $(OWN_DIR)/scan-report/$(call OWN_TAG,$(OWN_SCAN_DB))
	@for corner in $(OWN_SCAN_CORNERS); do \
	  dir=$(OWN_DIR)/scan-report/$(call OWN_TAG,$(OWN_SCAN_DB)); \
	  CORNER=$$corner IN_DB=$(OWN_SCAN_DB) SPEF_FILE=$(OWN_SCAN_SPEF) SDC_FILE=$(OWN_SCAN_SDC) THREADS=$(OWN_THREADS) \
	    REPORT_FILE=$$dir/$$corner.rpt $(OPENROAD) -no_splash -no_init -threads $(OWN_THREADS) -exit \
	    -log $$dir/$$corner.log flow/scan_report.tcl > /dev/null; \
	  status=$$?; grep "^scan report:" $$dir/$$corner.log; \
	  if [ $$status -ne 0 ]; then tail -n 5 $$dir/$$corner.log; exit 1; fi; \
	done

# Every check on the final views, going on after a failure
OWN_STEPS := own-xcheck own-scan-chains own-scan-shift own-vt-share own-idle-power own-clock-insertion own-scan-report

own-checks:
	@failed=""; \
	for step in $(OWN_STEPS); do \
	  echo "own-checks: $$step"; \
	  if $(OWN_MAKE) $$step; then echo "own-checks: PASS $$step"; \
	  else echo "own-checks: FAIL $$step"; failed="$$failed $$step"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed"; exit 1; fi; \
	echo "own-checks: all passed"

# The checks that today's inputs allow: synthesis netlist and placed database, with
# parasitics estimated from placement, and the chains on a copy stitched for the test
own-checks-placed: $(OWN_MODELS) $(OWN_PLACED_NETLIST)
	@mkdir -p $(OWN_SELFTEST_DIR)
	@failed=""; \
	run() { echo "own-checks-placed: $$1"; shift; if "$$@"; then echo "own-checks-placed: PASS"; \
	  else echo "own-checks-placed: FAIL"; failed="$$failed x"; fi; }; \
	run "xcheck on the synthesis netlist" $(OWN_MAKE) own-xcheck OWN_NETLIST=$(SYNTH_NETLIST); \
	run "xcheck on the placed netlist" $(OWN_MAKE) own-xcheck OWN_NETLIST=$(OWN_PLACED_NETLIST); \
	run "SLVT share of the placed database" $(OWN_MAKE) own-vt-share \
	  OWN_VT_INPUT=$(PLACE_DIR)/4_placed.odb; \
	run "idle power on the placed database" $(OWN_MAKE) own-idle-power \
	  OWN_NETLIST=$(OWN_PLACED_NETLIST) OWN_DB=$(PLACE_DIR)/4_placed.odb OWN_SPEF= OWN_CLOCK_TREE=0; \
	run "stitched test copy" $(PYTHON3) scripts/netlist_fixture.py $(OWN_PLACED_NETLIST) \
	  $(OWN_SELFTEST_DIR)/stitched.v --stitch $(SCAN_CHAINS) --chain-list $(OWN_SELFTEST_DIR)/stitched_chains.txt; \
	run "chains of the stitched test copy" $(OWN_MAKE) own-scan-chains \
	  OWN_NETLIST=$(OWN_SELFTEST_DIR)/stitched.v OWN_CHAIN_LIST=$(OWN_SELFTEST_DIR)/stitched_chains.txt; \
	run "shift through the stitched test copy" $(OWN_MAKE) own-scan-shift \
	  OWN_NETLIST=$(OWN_SELFTEST_DIR)/stitched.v OWN_CHAIN_LIST=$(OWN_SELFTEST_DIR)/stitched_chains.txt; \
	if [ -n "$$failed" ]; then echo "own-checks-placed: $$(echo $$failed | wc -w) failed"; exit 1; fi

# Run a check on a bad input and expect it to fail with a given line
# $(call own_expect,name,pattern,command)
define own_expect
	@echo "own-checks-selftest: $(1), expecting a failure with '$(2)'"
	@$(3) > $(OWN_SELFTEST_DIR)/$(1).log 2>&1; code=$$?; tail -n 4 $(OWN_SELFTEST_DIR)/$(1).log; \
	  if [ $$code -eq 0 ] || ! grep -q '$(2)' $(OWN_SELFTEST_DIR)/$(1).log; then \
	    echo "own-checks-selftest: FAIL $(1): exit $$code, expected a failure with '$(2)'"; exit 1; \
	  fi
endef

own-checks-selftest: $(OWN_MODELS) $(OWN_PLACED_NETLIST)
	@mkdir -p $(OWN_SELFTEST_DIR)
	$(PYTHON3) scripts/netlist_fixture.py $(SYNTH_NETLIST) $(OWN_SELFTEST_DIR)/reset_stuck.v \
	  --float u_core_rst_sync.stage2_n_reg/D
	$(call own_expect,xcheck_reset_stuck,ev_ready unknown,\
	  $(OWN_MAKE) own-xcheck OWN_NETLIST=$(OWN_SELFTEST_DIR)/reset_stuck.v)
	$(call own_expect,xcheck_missing,no file,\
	  $(OWN_MAKE) own-xcheck OWN_NETLIST=$(OWN_SELFTEST_DIR)/missing.v)
	$(call own_expect,chains_unstitched,look unstitched,\
	  $(OWN_MAKE) own-scan-chains OWN_NETLIST=$(OWN_PLACED_NETLIST) OWN_CHAIN_LIST=)
	$(PYTHON3) scripts/netlist_fixture.py $(OWN_PLACED_NETLIST) $(OWN_SELFTEST_DIR)/stitched_18.v --stitch 18
	$(call own_expect,chains_18,the specification asks for,\
	  $(OWN_MAKE) own-scan-chains OWN_NETLIST=$(OWN_SELFTEST_DIR)/stitched_18.v OWN_CHAIN_LIST=)
	$(PYTHON3) scripts/netlist_fixture.py $(OWN_PLACED_NETLIST) $(OWN_SELFTEST_DIR)/stitched.v \
	  --stitch $(SCAN_CHAINS) --chain-list $(OWN_SELFTEST_DIR)/stitched_chains.txt
	$(PYTHON3) scripts/netlist_fixture.py $(OWN_SELFTEST_DIR)/stitched.v $(OWN_SELFTEST_DIR)/scan_enable_low.v --se-low
	$(call own_expect,shift_scan_enable_low,does not shift its pattern,\
	  $(OWN_MAKE) own-scan-shift OWN_NETLIST=$(OWN_SELFTEST_DIR)/scan_enable_low.v OWN_CHAIN_LIST=)
	$(PYTHON3) scripts/netlist_fixture.py $(OWN_PLACED_NETLIST) $(OWN_SELFTEST_DIR)/all_slvt.v --flavour SL
	$(call own_expect,vt_all_slvt,FAIL SLVT,\
	  $(OWN_MAKE) own-vt-share OWN_VT_INPUT=$(OWN_SELFTEST_DIR)/all_slvt.v)
	$(call own_expect,clock_no_tree,no clock tree is built,\
	  $(OWN_MAKE) own-clock-insertion OWN_CLOCK_DB=$(PLACE_DIR)/4_placed.odb OWN_CLOCK_SPEF=)
	$(call own_expect,power_no_windows,printed no FIGURE load_start_ns,\
	  $(PYTHON3) scripts/idle_power.py --netlist $(OWN_PLACED_NETLIST) --db $(PLACE_DIR)/4_placed.odb \
	  --models $(OWN_MODELS) --kit $(KIT_TCL) --sdc $(FUNC_SDC) --max-pct $(OWN_IDLE_MAX_PCT) --test smoke \
	  --threads $(OWN_THREADS) --out $(OWN_DIR)/power/$(call OWN_TAG,$(OWN_PLACED_NETLIST)))
	$(call own_expect,power_over_limit,FAIL idle,\
	  $(PYTHON3) scripts/idle_power.py --netlist $(OWN_PLACED_NETLIST) --db $(PLACE_DIR)/4_placed.odb \
	  --models $(OWN_MODELS) --kit $(KIT_TCL) --sdc $(FUNC_SDC) --max-pct 5 \
	  --threads $(OWN_THREADS) --out $(OWN_DIR)/power/$(call OWN_TAG,$(OWN_PLACED_NETLIST)))
	$(call own_expect,scan_report_func_constraints,not scan_clk alone,\
	  $(OWN_MAKE) own-scan-report OWN_SCAN_DB=$(PLACE_DIR)/4_placed.odb OWN_SCAN_SPEF= OWN_SCAN_SDC=$(FUNC_SDC) \
	  OWN_SCAN_CORNERS=SS)
	@echo "own-checks-selftest: PASS, every check failed on its bad input"
