# Withdrawn shape checks

PYTHON3 ?= python3
WITHDRAWN_CHECK := $(PYTHON3) scripts/check_withdrawn.py
WITHDRAWN_CHECK_FILES ?= build/synth/wetzlar_hist.synth.v
WITHDRAWN_SELFTEST_DIR ?= build/synth/selftest

.PHONY: check-withdrawn check-withdrawn-selftest

check-withdrawn:
	$(WITHDRAWN_CHECK) $(WITHDRAWN_CHECK_FILES)

# Run the check and expect its exit code and a line of its output
# $(call expect_withdrawn,name,exit code,pattern,inputs)
define expect_withdrawn
	@echo "check-withdrawn-selftest: $(1), expecting exit $(2)"
	@$(WITHDRAWN_CHECK) $(4) > $(WITHDRAWN_SELFTEST_DIR)/$(1).log 2>&1; code=$$?; \
	  cat $(WITHDRAWN_SELFTEST_DIR)/$(1).log; \
	  if [ $$code -ne $(2) ] || ! grep -q '$(3)' $(WITHDRAWN_SELFTEST_DIR)/$(1).log; then \
	    echo "check-withdrawn-selftest: FAIL $(1): exit $$code, expected $(2) with '$(3)'"; exit 1; \
	  fi
endef

check-withdrawn-selftest:
	@mkdir -p $(WITHDRAWN_SELFTEST_DIR)
	$(call expect_withdrawn,netlist,1,u_ring_mem_wide,tests/cases/withdrawn_shape.v)
	@$(WITHDRAWN_CHECK) --write-example-odb $(WITHDRAWN_SELFTEST_DIR)/withdrawn_shape.odb
	$(call expect_withdrawn,database,1,u_ring_mem_wide,$(WITHDRAWN_SELFTEST_DIR)/withdrawn_shape.odb)
	$(call expect_withdrawn,missing,2,cannot read,$(WITHDRAWN_SELFTEST_DIR)/missing.v)
	$(call expect_withdrawn,clean,0,PASS,rtl/hist_sram_64x64.sv)
	@echo "check-withdrawn-selftest: PASS"
