# Scan shift simulation and four-state reset simulation of the netlists

.PHONY: scan-shift-sim scan-shift-sim-fault reset-x-sim reset-x-sim-fault

SCAN_BUILD := $(BUILD)/scan
SCAN_HEAD_DATABASE ?= $(HEAD)/3_place.odb
SCAN_TOP_DATABASE ?= $(TOP)/3_place.odb
HEAD_NETLIST ?= $(SCAN_BUILD)/netlists/cde_head.v
TOP_NETLIST ?= $(SCAN_BUILD)/netlists/cde_top.v
SCAN_MODELS := tb/models/fakeram7_2048x39.sv tb/models/fakeram7_128x64.sv tb/models/fakeram7_64x256.sv \
	tb/models/cde_pll_model.sv
SCAN_SEED ?= 1

# Cell models
# The function of a cell is the same at every corner, so the slow corner's
# Liberty of each Vt serves.
SCAN_LIBERTY := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE, \
	$(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)))) \
	$(wildcard $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib))

$(SCAN_BUILD)/cells.v $(SCAN_BUILD)/cells.json &: tests/scan/liberty_models.py
	@mkdir -p $(SCAN_BUILD)
	python3 tests/scan/liberty_models.py $(SCAN_BUILD)/cells.v $(SCAN_BUILD)/cells.json $(SCAN_LIBERTY)

$(SCAN_BUILD)/cells_two_state.v: tests/scan/liberty_models.py
	@mkdir -p $(SCAN_BUILD)
	python3 tests/scan/liberty_models.py --two-state $@ $(SCAN_BUILD)/cells_two_state.json $(SCAN_LIBERTY)

# Netlists of the placed databases, where no final netlist is given
$(SCAN_BUILD)/netlists/cde_head.v: $(SCAN_HEAD_DATABASE)
	$(call run,$(SCAN_BUILD)/logs/netlist_head.log,mkdir -p $(dir $@) && echo "read_db $<; write_verilog $@" | $(OPENROAD))

$(SCAN_BUILD)/netlists/cde_top.v: $(SCAN_TOP_DATABASE)
	$(call run,$(SCAN_BUILD)/logs/netlist_top.log,mkdir -p $(dir $@) && echo "read_db $<; write_verilog $@" | $(OPENROAD))

# Scan shift
# The chains are traced in the netlists, then shifted in Verilator with the
# flops at random start values. Both logs are read for PASS and FAIL lines,
# and a run without its summary line fails.
# $(call scan_shift,folder,head netlist,top netlist)
define scan_shift
	@rm -rf $(1) && mkdir -p $(1)
	@python3 tests/scan/scan_chains.py --cells $(SCAN_BUILD)/cells.json --head $(2) --top $(3) --out $(1) \
		> $(1)/trace.log 2>&1 || true
	@verilator --binary --timing -j $(NUM_THREADS) --top-module scan_shift_tb --Mdir $(1)/obj \
		-Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-ZERODLY \
		--x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" -I$(1) \
		$(SCAN_BUILD)/cells_two_state.v $(1)/physical_cells.v $(2) $(3) $(SCAN_MODELS) tests/scan/scan_shift_tb.sv \
		> $(1)/build.log 2>&1 || echo "FAIL shift_build see $(1)/build.log" > $(1)/shift.log
	@if [ -x $(1)/obj/Vscan_shift_tb ]; then \
		$(1)/obj/Vscan_shift_tb +verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED) > $(1)/shift.log 2>&1; fi
	@cat $(1)/trace.log $(1)/shift.log 2>/dev/null | grep -E "^(PASS|FAIL|NOTE|SUMMARY)" | tee $(1)/result.log
	@if [ ! -s $(1)/trace.log ] || ! grep -q "^PASS netlist_chain_\|^FAIL netlist_chain_" $(1)/trace.log; then \
		echo "FAIL chain_trace the tracer wrote no chains, see $(1)/trace.log" | tee -a $(1)/result.log; fi
	@grep -q "^SUMMARY [0-9]* passed, 0 failed" $(1)/shift.log 2>/dev/null || \
		echo "FAIL shift_run failures or no summary in $(1)/shift.log" | tee -a $(1)/result.log
endef

scan-shift-sim: $(SCAN_BUILD)/cells.json $(SCAN_BUILD)/cells_two_state.v $(HEAD_NETLIST) $(TOP_NETLIST)
	$(call scan_shift,$(SCAN_BUILD)/shift,$(HEAD_NETLIST),$(TOP_NETLIST))
	@! grep -q "^FAIL" $(SCAN_BUILD)/shift/result.log

# A head chain cut at its 100th flop, a head flop with SE tied low on another
# chain, and two swapped links in a top chain
scan-shift-sim-fault: $(SCAN_BUILD)/cells.json $(SCAN_BUILD)/cells_two_state.v $(HEAD_NETLIST) $(TOP_NETLIST)
	@mkdir -p $(SCAN_BUILD)/shift_fault
	python3 -B tests/scan/netlist_faults.py shift $(SCAN_BUILD)/cells.json $(HEAD_NETLIST) $(TOP_NETLIST) \
		$(SCAN_BUILD)/shift_fault/cde_head.v $(SCAN_BUILD)/shift_fault/cde_top.v
	$(call scan_shift,$(SCAN_BUILD)/shift_fault/run,$(SCAN_BUILD)/shift_fault/cde_head.v,$(SCAN_BUILD)/shift_fault/cde_top.v)
	@for item in head_chain_1 chain_1 head_scan_enable chain_2 top_coverage; do \
		grep -q "^FAIL $$item " $(SCAN_BUILD)/shift_fault/run/result.log || \
			{ echo "scan shift check missed the fault behind $$item"; exit 1; }; done
	@echo "scan shift check rejected the broken netlists: $$(grep -c '^FAIL' $(SCAN_BUILD)/shift_fault/run/result.log) items failed"

# Four-state reset
# The tracer runs here only for its empty modules of the pin-less cells.
# $(call reset_x,folder,head netlist,top netlist)
define reset_x
	@rm -rf $(1) && mkdir -p $(1)
	@python3 tests/scan/scan_chains.py --cells $(SCAN_BUILD)/cells.json --head $(2) --top $(3) --out $(1) \
		> $(1)/trace.log 2>&1 || true
	@iverilog -g2012 -o $(1)/reset_x.vvp -s reset_x_tb $(SCAN_BUILD)/cells.v $(1)/physical_cells.v $(2) $(3) \
		$(SCAN_MODELS) tests/scan/reset_x_tb.sv > $(1)/build.log 2>&1 || \
		echo "FAIL reset_build see $(1)/build.log" > $(1)/reset.log
	@if [ -f $(1)/reset_x.vvp ]; then vvp -n $(1)/reset_x.vvp > $(1)/reset.log 2>&1; fi
	@grep -E "^(PASS|FAIL|NOTE|SUMMARY)" $(1)/reset.log 2>/dev/null | tee $(1)/result.log
	@grep -q "^SUMMARY [0-9]* passed, 0 failed" $(1)/reset.log 2>/dev/null || \
		echo "FAIL reset_run failures or no summary in $(1)/reset.log" | tee -a $(1)/result.log
endef

reset-x-sim: $(SCAN_BUILD)/cells.json $(HEAD_NETLIST) $(TOP_NETLIST)
	$(call reset_x,$(SCAN_BUILD)/reset,$(HEAD_NETLIST),$(TOP_NETLIST))
	@! grep -q "^FAIL" $(SCAN_BUILD)/reset/result.log

# The flop behind m_axi_arvalid keeps its power-up state
reset-x-sim-fault: $(SCAN_BUILD)/cells.json $(HEAD_NETLIST) $(TOP_NETLIST)
	@mkdir -p $(SCAN_BUILD)/reset_fault
	python3 -B tests/scan/netlist_faults.py reset $(SCAN_BUILD)/cells.json $(HEAD_NETLIST) $(TOP_NETLIST) \
		$(SCAN_BUILD)/reset_fault/cde_head.v $(SCAN_BUILD)/reset_fault/cde_top.v
	$(call reset_x,$(SCAN_BUILD)/reset_fault/run,$(SCAN_BUILD)/reset_fault/cde_head.v,$(SCAN_BUILD)/reset_fault/cde_top.v)
	@grep -q "^FAIL known_m_axi_arvalid " $(SCAN_BUILD)/reset_fault/run/result.log || \
		{ echo "reset check missed the unreset flop behind m_axi_arvalid"; exit 1; }
	@echo "reset check rejected the broken netlist: $$(grep -c '^FAIL' $(SCAN_BUILD)/reset_fault/run/result.log) items failed"
