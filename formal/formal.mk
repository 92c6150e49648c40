# Formal proofs of the mutants that no bench run can reach

# The proof files name their sources relative to formal/, and the mutant copy stays under build/
# whatever BUILD is
FORMAL_DIR := build/formal
FORMAL_STUCK := $(FORMAL_DIR)/channel_queue_stuck.sv

.PHONY: formal-mutants

formal-mutants:
	@mkdir -p $(FORMAL_DIR)
	@echo "formal: channel queue with index 8 written from slot 0 whenever it is free"
	perl -0p -e '$$n += s/\bmodule channel_queue\b/module channel_queue_stuck/;' \
	  -e '$$n += s/if \((INDEX_BITS.\(index\) == INDEX_BITS.\(remaining\) \+ INDEX_BITS.\(slot\))\)/if ((index == 8 \&\& slot == 0) || $$1)/;' \
	  -e 'END { exit($$n == 2 ? 0 : 1) }' rtl/channel_queue.sv > $(FORMAL_STUCK) || \
	  { echo "formal: rtl/channel_queue.sv no longer holds the condition of the mutant"; exit 1; }
	cd formal && sby -f -j $(THREADS) --prefix ../$(FORMAL_DIR)/queue queue_stuck.sby
	@echo "formal: allocator gives no channel more than four updates a cycle"
	cd formal && sby -f -d ../$(FORMAL_DIR)/allocator allocator_lanes.sby
	@echo "formal: PASS"
