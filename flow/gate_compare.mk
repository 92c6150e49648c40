# Clock-gate lockstep compare

PYTHON3 ?= python3
GATE_COMPARE := $(PYTHON3) scripts/gate_compare.py
GATE_COMPARE_DIR ?= build/gate_compare
GATE_COMPARE_SEEDS ?= 32

.PHONY: gate-compare gate-compare-selftest

gate-compare:
	$(GATE_COMPARE) --rtl rtl --design design.json --out $(GATE_COMPARE_DIR)/rtl --seeds $(GATE_COMPARE_SEEDS) \
	  --threads $(THREADS)

# Break one gate enable in a copy of the RTL and expect the compare to fail
# $(call expect_gate_difference,name,file,text,replacement)
define expect_gate_difference
	@echo "gate-compare-selftest: $(1), expecting a difference"
	@rm -rf $(GATE_COMPARE_DIR)/$(1) && mkdir -p $(GATE_COMPARE_DIR)/$(1) && cp -r rtl $(GATE_COMPARE_DIR)/$(1)/rtl
	@$(PYTHON3) -c 'import sys; path, old, new = sys.argv[1:]; text = open(path).read(); \
	  sys.exit(f"gate-compare-selftest: FAIL $(1): {old} not once in {path}") if text.count(old) != 1 else None; \
	  open(path, "w").write(text.replace(old, new))' $(GATE_COMPARE_DIR)/$(1)/rtl/$(2) '$(3)' '$(4)'
	@$(GATE_COMPARE) --rtl $(GATE_COMPARE_DIR)/$(1)/rtl --design design.json --out $(GATE_COMPARE_DIR)/$(1)/run \
	  --seeds 8 --threads $(THREADS) > $(GATE_COMPARE_DIR)/$(1).log 2>&1; code=$$?; \
	  tail -n 3 $(GATE_COMPARE_DIR)/$(1).log; \
	  if [ $$code -ne 1 ] || ! grep -q 'gate_compare: FAIL' $(GATE_COMPARE_DIR)/$(1).log; then \
	    echo "gate-compare-selftest: FAIL $(1): exit $$code, expected 1 with a difference"; exit 1; \
	  fi
endef

gate-compare-selftest:
	$(call expect_gate_difference,ring_beat,event_input.sv,accept | port_valid,port_valid)
	$(call expect_gate_difference,shot_evict,shot_table.sv,shots_soon || (|evict_is[4:1]),shots_soon)
	@echo "gate-compare-selftest: PASS"
