# Protocol models

RUMUR ?= rumur
MODEL_THREADS ?= 4
MODEL_BUILD := build/murphi
MODEL_SOURCE := murphi

# Check one model: $(1) name, $(2) source
define model_pass
	@echo "model: checking $(1)"
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$(1).c $(2)
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@bash -o pipefail -c 'start=$$(date +%s); timeout 300 $(MODEL_BUILD)/$(1) 2>&1 | tee $(MODEL_BUILD)/$(1).log | grep --line-buffered -E "states explored|constraints|rules fired in|error"; status=$$?; echo "model: $(1) took $$(( $$(date +%s) - start )) s"; \
	  grep -q "No error found" $(MODEL_BUILD)/$(1).log || { echo "model: $(1) FAILED (exit $$status, see $(MODEL_BUILD)/$(1).log)"; exit 1; }; \
	  echo "model: $(1) passed"'
endef

# Check that a variant with a known fault is caught: $(1) name, $(2) sed edit, $(3) source, $(4) expected message
define model_catch
	@echo "model: checking that $(1) fails"
	@mkdir -p $(MODEL_BUILD)
	sed -e '$(2)' $(3) > $(MODEL_BUILD)/$(1).m
	@cmp -s $(3) $(MODEL_BUILD)/$(1).m && { echo "model: edit for $(1) changed nothing"; exit 1; } || true
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@bash -c 'timeout 300 $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; status=$$?; \
	  if [ $$status -eq 124 ]; then echo "model: $(1) timed out"; exit 1; fi; \
	  grep -q "No error found" $(MODEL_BUILD)/$(1).log && { echo "model: $(1) was not caught"; exit 1; }; \
	  grep -q "$(4)" $(MODEL_BUILD)/$(1).log || { echo "model: $(1) failed for another reason, see $(MODEL_BUILD)/$(1).log"; exit 1; }; \
	  grep "rules fired in" $(MODEL_BUILD)/$(1).log; echo "model: $(1) caught: $(4)"'
endef

.PHONY: model model-ring model-channel model-faults

model: model-ring model-channel model-faults

model-ring:
	$(call model_pass,ring_protocol,$(MODEL_SOURCE)/ring_protocol.m)

model-channel:
	$(call model_pass,channel_pipeline,$(MODEL_SOURCE)/channel_pipeline.m)

model-faults:
	$(call model_catch,ring_plan_window,s/^  WINDOW_AT_MARKER: 1;/  WINDOW_AT_MARKER: 0;/,$(MODEL_SOURCE)/ring_protocol.m,read-out differs from the reference)
	$(call model_catch,ring_plan_table,s/^  CLAMP_SHOT_TABLE: 1;/  CLAMP_SHOT_TABLE: 0;/,$(MODEL_SOURCE)/ring_protocol.m,live moves over an entry that is not live)
	$(call model_catch,channel_two_registers,/elsif written.valid & written.word = read_stage.word then/{N;d},$(MODEL_SOURCE)/channel_pipeline.m,no undefined data in a written word)
	$(call model_catch,channel_short_bound,s/^  BARRIER_BOUND: 7;/  BARRIER_BOUND: 6;/,$(MODEL_SOURCE)/channel_pipeline.m,barrier not met within the bound)
