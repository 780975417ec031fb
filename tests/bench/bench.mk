# Lookup latency from the table bench, and its fault run

LOOKUP_DIR := $(BUILD)/tests/lookup_latency
LOOKUP_FAULT_DIR := $(BUILD)/faults/lookup_latency

.PHONY: check-lookup-latency check-lookup-latency-fault

check-lookup-latency:
	@mkdir -p $(LOOKUP_DIR)
	@$(MAKE) --no-print-directory -C tests/unit/table BUILD_DIR=$(LOOKUP_DIR) THREADS=$(NUM_THREADS) \
		$(LOOKUP_DIR)/Vtable_tb > $(LOOKUP_DIR)/build.log 2>&1 || \
		{ tail -20 $(LOOKUP_DIR)/build.log; echo "FAIL lookup_latency table bench did not build"; exit 1; }
	@$(LOOKUP_DIR)/Vtable_tb > $(LOOKUP_DIR)/table.log 2>&1; \
		bash tests/bench/check_lookup_latency.sh $(LOOKUP_DIR)/table.log

# Two more verdict return stages on a copy of the RTL must fail the check at 9 cycles.
check-lookup-latency-fault:
	@rm -rf $(LOOKUP_FAULT_DIR)
	@mkdir -p $(LOOKUP_FAULT_DIR)
	@cp -r rtl $(LOOKUP_FAULT_DIR)/rtl
	@patch -s -p1 -d $(LOOKUP_FAULT_DIR) < tests/cases/lookup_extra_stages.patch
	@$(MAKE) --no-print-directory -C tests/unit/table RTL_DIR=$(LOOKUP_FAULT_DIR)/rtl BUILD_DIR=$(LOOKUP_FAULT_DIR)/obj \
		THREADS=$(NUM_THREADS) $(LOOKUP_FAULT_DIR)/obj/Vtable_tb > $(LOOKUP_FAULT_DIR)/build.log 2>&1 || \
		{ tail -20 $(LOOKUP_FAULT_DIR)/build.log; echo "the patched table bench did not build"; exit 1; }
	@$(LOOKUP_FAULT_DIR)/obj/Vtable_tb > $(LOOKUP_FAULT_DIR)/table.log 2>&1; \
	if bash tests/bench/check_lookup_latency.sh $(LOOKUP_FAULT_DIR)/table.log > $(LOOKUP_FAULT_DIR)/check.log; then \
		cat $(LOOKUP_FAULT_DIR)/check.log; echo "lookup latency check passed a design with two more stages"; exit 1; fi
	@grep -q '^FAIL lookup_latency 9 cycles' $(LOOKUP_FAULT_DIR)/check.log || \
		{ cat $(LOOKUP_FAULT_DIR)/check.log; echo "lookup latency check failed, but not on the 9-cycle figure"; exit 1; }
	@echo "lookup latency check rejected the patched design: $$(grep '^FAIL lookup_latency' $(LOOKUP_FAULT_DIR)/check.log)"

# Stream merge alone, with sources that show stale data between beats
.PHONY: unit-stream-merge

unit-stream-merge:
	@$(MAKE) --no-print-directory -C tests/unit/stream_merge BUILD_DIR=$(BUILD)/tests/unit/stream_merge THREADS=$(NUM_THREADS) run
