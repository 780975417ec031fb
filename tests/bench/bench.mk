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

# Stream merge order, and its fault run
# A merge that gives the grant back to its first input whenever that input is
# valid, on a copy of the RTL, must fail the order check of +test=stalls with
# three heads waiting. The bench is built without optimization, which takes
# a minute instead of ten. The PLL's model stands in for its stub.
MERGE_FAULT_DIR := $(BUILD)/faults/merge_order
BENCH_FILES = $(shell jq -r '.bench.files[]' design.json)
BENCH_MODELS := tb/models/cde_pll_model.sv tb/models/fakeram7_2048x39.sv tb/models/fakeram7_128x64.sv \
	tb/models/fakeram7_64x256.sv tests/unit/table/ICGx1_ASAP7_75t_R.sv
STALLS_RUN = $(shell jq -r '.bench.plusargs[] | select(startswith("+test=stalls"))' design.json)

.PHONY: merge-order-fault

merge-order-fault:
	@rm -rf $(MERGE_FAULT_DIR)
	@mkdir -p $(MERGE_FAULT_DIR)
	@cp -r rtl $(MERGE_FAULT_DIR)/rtl
	@patch -s -p1 -d $(MERGE_FAULT_DIR) < tests/cases/stream_merge_first_priority.patch
	@verilator --binary --timing --timescale 1ns/1ps -j $(NUM_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module cde_tb --Mdir $(MERGE_FAULT_DIR)/obj -o cde_tb \
		$(BENCH_MODELS) $(patsubst rtl/%,$(MERGE_FAULT_DIR)/rtl/%,$(filter-out rtl/cde_pll.sv,$(RTL_TOP))) $(BENCH_FILES) \
		> $(MERGE_FAULT_DIR)/build.log 2>&1 || \
		{ tail -20 $(MERGE_FAULT_DIR)/build.log; echo "the patched bench did not build"; exit 1; }
	@test -n "$(STALLS_RUN)" || { echo "design.json has no +test=stalls run"; exit 1; }
	@$(MERGE_FAULT_DIR)/obj/cde_tb $(STALLS_RUN) > $(MERGE_FAULT_DIR)/stalls.log 2>&1; true
	@if grep -q '^BENCH PASS' $(MERGE_FAULT_DIR)/stalls.log; then \
		echo "$(STALLS_RUN) passed a merge that favours its first input"; exit 1; fi
	@grep -q '^BENCH FAIL: .*(order' $(MERGE_FAULT_DIR)/stalls.log || \
		{ grep -m1 '^BENCH FAIL' $(MERGE_FAULT_DIR)/stalls.log || tail -5 $(MERGE_FAULT_DIR)/stalls.log; \
		echo "$(STALLS_RUN) failed, but not on the merge order"; exit 1; }
	@echo "$(STALLS_RUN) rejected the unfair merge: $$(grep -m1 '^BENCH FAIL' $(MERGE_FAULT_DIR)/stalls.log)"

# Lock fan-out, and its fault run
# The lock exceptions of the top SDCs rest on this structure, so make signoff
# checks it on the final netlist with the other own checks.
LOCK_NETLIST ?= $(TOP)/6_final.v
LOCK_DIR := $(BUILD)/tests/lock_fanout
LOCK_FAULT_DIR := $(BUILD)/faults/lock_fanout
OWN_CHECKS += check-lock-fanout
OWN_CHECK_FAULTS += check-lock-fanout-fault

.PHONY: check-lock-fanout check-lock-fanout-fault

check-lock-fanout:
	@mkdir -p $(LOCK_DIR)
	@test -s $(LOCK_NETLIST) || { echo "FAIL lock_fanout no netlist at $(LOCK_NETLIST)"; exit 1; }
	@NETLIST=$(LOCK_NETLIST) $(STA) tests/bench/lock_fanout.tcl > $(LOCK_DIR)/check.log 2>&1; \
		grep -E '^(PASS|FAIL|SUMMARY)' $(LOCK_DIR)/check.log; \
		grep -q '^SUMMARY 0 failed' $(LOCK_DIR)/check.log

# An epoch sequencer flop on lock, an AND gate before the first stage and a
# second stage tied low must each fail their item.
check-lock-fanout-fault:
	@rm -rf $(LOCK_FAULT_DIR)
	@mkdir -p $(LOCK_FAULT_DIR)
	@test -s $(LOCK_NETLIST) || { echo "no netlist at $(LOCK_NETLIST)"; exit 1; }
	@python3 tests/cases/lock_netlist_faults.py $(LOCK_NETLIST) $(LOCK_FAULT_DIR)/cde_top.v > $(LOCK_FAULT_DIR)/faults.log
	@NETLIST=$(LOCK_FAULT_DIR)/cde_top.v $(STA) tests/bench/lock_fanout.tcl > $(LOCK_FAULT_DIR)/check.log 2>&1; true
	@for item in lock_shift lock_func first_stage_source second_stage; do \
		grep -q "^FAIL $$item " $(LOCK_FAULT_DIR)/check.log || { echo "lock fan-out check missed the fault behind $$item"; exit 1; }; done
	@echo "lock fan-out check rejected the broken netlist: $$(grep -c '^FAIL' $(LOCK_FAULT_DIR)/check.log) items failed"
