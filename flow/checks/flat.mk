# Flat timing of cde_top with its heads as gates, and the flat clock figures

.PHONY: flat-timing flat-timing-fault

FLAT_CORNERS := SS TT FF
FLAT_MODES := func shift
FLAT_SDC_DIR ?= flow/cde_top
FLAT_HEAD_SDC ?= flow/cde_head/func.sdc
FLAT_INSERTION_LIMIT_PS := 595
FLAT_SKEW_LIMIT_PS := 100
STA := sta -no_init -no_splash -threads $(NUM_THREADS) -exit

# Development mode
# FLAT_PLACED=1 times netlists written from the placed databases, without
# parasitics and with ideal clocks. Its figures only show that the script runs.
ifeq ($(FLAT_PLACED),1)
FLAT ?= $(BUILD)/flat/placed
FLAT_HEAD_ODB ?= $(HEAD)/3_place.odb
FLAT_TOP_ODB ?= $(TOP)/3_place.odb
FLAT_HEAD_NETLIST ?= $(FLAT)/netlists/cde_head.v
FLAT_TOP_NETLIST ?= $(FLAT)/netlists/cde_top.v
FLAT_HEAD_SPEF ?=
FLAT_TOP_SPEF ?=
FLAT_CLOCKS ?= ideal
FLAT_NETLISTS := $(FLAT_HEAD_NETLIST) $(FLAT_TOP_NETLIST)
endif

# Final netlists and parasitics of each level from its sign-off run
# CORNER in a SPEF path stands for SS, TT or FF.
FLAT ?= $(BUILD)/flat
FLAT_HEAD_OUT ?= $(BUILD)/signoff/cde_head
FLAT_TOP_OUT ?= $(BUILD)/signoff/cde_top
FLAT_HEAD_NETLIST ?= $(FLAT_HEAD_OUT)/layout/final.v
FLAT_TOP_NETLIST ?= $(FLAT_TOP_OUT)/layout/final.v
FLAT_HEAD_SPEF ?= $(FLAT_HEAD_OUT)/parasitics/CORNER.spef
FLAT_TOP_SPEF ?= $(FLAT_TOP_OUT)/parasitics/CORNER.spef
FLAT_CLOCKS ?= propagated

# Cells without signal pins (taps, fillers) have no Liberty, so they are left out.
FLAT_WRITE_NETLIST = read_db $(1); set physical {}; \
	foreach lib [[ord::get_db] getLibs] { foreach master [$$lib getMasters] { \
	if {![llength [lsearch -all -inline -not -regexp [lmap pin [$$master getMTerms] {$$pin getSigType}] {POWER|GROUND}]]} { \
	lappend physical [$$master getName] } } }; write_verilog -remove_cells $$physical $(2)

# They are written afresh on every run, so that a stale placed database is
# not rebuilt for a development run.
$(FLAT)/netlists/cde_head.v: FORCE
	$(call run,$(FLAT)/netlists/cde_head.log,echo '$(call FLAT_WRITE_NETLIST,$(FLAT_HEAD_ODB),$@)' | $(OPENROAD))

$(FLAT)/netlists/cde_top.v: FORCE
	$(call run,$(FLAT)/netlists/cde_top.log,echo '$(call FLAT_WRITE_NETLIST,$(FLAT_TOP_ODB),$@)' | $(OPENROAD))

# $(call flat_session,mode,corner,sdc,folder[,other settings])
flat_session = CORNER=$(2) MODE=$(1) SDC_FILE=$(3) HEAD_SDC=$(FLAT_HEAD_SDC) REPORT_DIR=$(4) CLOCKS=$(FLAT_CLOCKS) \
	HEAD_NETLIST=$(FLAT_HEAD_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST) HEAD_SPEF=$(FLAT_HEAD_SPEF) TOP_SPEF=$(FLAT_TOP_SPEF) \
	INSERTION_LIMIT_PS=$(FLAT_INSERTION_LIMIT_PS) SKEW_LIMIT_PS=$(FLAT_SKEW_LIMIT_PS) $(5) \
	$(STA) flow/checks/flat_timing.tcl > $(4)/flat_timing.log 2>&1

# Every session runs, one at a time, and a session that leaves out an item fails it.
# The functional sessions also give the head budget table of their corner.
flat-timing: $(FLAT_NETLISTS)
	@mkdir -p $(FLAT) && rm -f $(FLAT)/head_budgets.txt
	@{ echo "# netlists $(FLAT_TOP_NETLIST) $(FLAT_HEAD_NETLIST)"; \
		echo "# parasitics $(or $(strip $(FLAT_TOP_SPEF) $(FLAT_HEAD_SPEF)),none)"; echo "# clocks $(FLAT_CLOCKS)"; } > $(FLAT)/summary.txt
	@status=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
		folder=$(FLAT)/$${mode}_$$corner; mkdir -p $$folder; rm -f $$folder/head_budgets.rpt; echo "flat timing $$mode $$corner"; \
		$(call flat_session,$$mode,$$corner,$(FLAT_SDC_DIR)/$$mode.sdc,$$folder) || status=1; \
		grep -E '^(PASS|FAIL) ' $$folder/flat_timing.log >> $(FLAT)/summary.txt; \
		items="netlist parasitics setup hold slew"; [ $$mode = func ] && items="$$items insertion skew"; \
		for item in $$items; do grep -qE "^(PASS|FAIL) $$item/$$mode/$$corner " $$folder/flat_timing.log || \
			{ echo "FAIL $$item/$$mode/$$corner missing, see $$folder/flat_timing.log" >> $(FLAT)/summary.txt; status=1; }; done; \
		if [ $$mode = func ] && [ -s $$folder/head_budgets.rpt ]; then cat $$folder/head_budgets.rpt >> $(FLAT)/head_budgets.txt; \
		elif [ $$mode = func ]; then echo "FAIL budgets/$$mode/$$corner missing, see $$folder/flat_timing.log" >> $(FLAT)/summary.txt; status=1; fi; \
	done; done; \
	cat $(FLAT)/summary.txt; \
	grep -q '^FAIL' $(FLAT)/summary.txt && status=1; \
	echo "flat timing: $$(grep -c '^PASS' $(FLAT)/summary.txt) passed, $$(grep -c '^FAIL' $(FLAT)/summary.txt) failed, summary in $(FLAT)/summary.txt"; \
	exit $$status

# Faults
# Each bad input must fail its own item in a functional SS session. A copy of
# the SDC with a 600 ps core period fails setup, and one with a 1 ps clock-path
# slew limit fails slew. A copy of the head netlist in which the clock buffer
# with the most loads is the kit's weakest buffer fails the clock figures. That
# one needs a built tree, so with ideal clocks it can't run and the target fails.
FLAT_FAULT := $(FLAT)/fault
FLAT_WEAK_BUFFER := HB1xp67_ASAP7_75t_L
FLAT_HEAD_CLOCK := clk

# The clock buffer with the most loads becomes the cell weak. The first pass
# reads every instance's input, output and cell, and the tree is then traced
# from the net root through buffers, inverters and clock gates.
FLAT_SWAP_BUFFER = FNR == 1 { pass++ } \
	pass == 1 { \
		bare = $$0; gsub(/ /, "", bare); \
		if ($$0 ~ /^ *[A-Za-z]/) { start = FNR; cell[start] = $$1; name[start] = $$2 } \
		while (match(bare, /\.[A-Za-z0-9_]+\([^()]*\)/)) { \
			pin = substr(bare, RSTART + 1, RLENGTH - 2); net = pin; sub(/\(.*/, "", pin); sub(/^[^(]*\(/, "", net); \
			uses[net]++; if (pin == "A" || pin == "CLK") input[start] = net; if (pin == "Y" || pin == "GCLK") output[start] = net; \
			bare = substr(bare, RSTART + RLENGTH) } \
		next } \
	FNR == 1 { \
		clock[root] = 1; \
		do { grown = 0; for (line in cell) if (!(line in tree) && cell[line] ~ /^(BUF|INV|CKINV|ICG)/ && (line in input) && (input[line] in clock) && (line in output)) { \
			tree[line] = 1; clock[output[line]] = 1; grown = 1 } } while (grown); \
		for (line in tree) if (cell[line] ~ /^BUF/ && uses[output[line]] > most) { most = uses[output[line]]; swap = line + 0 } \
		if (!swap) exit 1; \
		print cell[swap] " " name[swap] " with " most - 1 " loads" > "/dev/stderr" } \
	FNR == swap { sub(/[A-Za-z0-9_]+/, weak) } \
	{ print }

# $(call flat_fault,name,sdc,other settings,items)
flat_fault = if $(call flat_session,func,SS,$(2),$(FLAT_FAULT)/$(1),$(3)); then \
		echo "flat timing passed the $(1) fault, see $(FLAT_FAULT)/$(1)/flat_timing.log"; status=1; \
	elif grep -E '^FAIL ($(4))/func/SS ' $(FLAT_FAULT)/$(1)/flat_timing.log; then :; else \
		echo "flat timing missed the $(1) fault, see $(FLAT_FAULT)/$(1)/flat_timing.log"; status=1; fi

flat-timing-fault: $(FLAT_NETLISTS)
	@mkdir -p $(FLAT_FAULT)/period $(FLAT_FAULT)/slew $(FLAT_FAULT)/buffer
	@status=0; \
	sed 's/^set core_period 888\.9$$/set core_period 600/' $(FLAT_SDC_DIR)/func.sdc > $(FLAT_FAULT)/period/func.sdc; \
	if cmp -s $(FLAT_SDC_DIR)/func.sdc $(FLAT_FAULT)/period/func.sdc; then \
		echo "no core period of 888.9 ps to tighten in $(FLAT_SDC_DIR)/func.sdc"; status=1; \
	else $(call flat_fault,period,$(FLAT_FAULT)/period/func.sdc,,setup); fi; \
	{ cat $(FLAT_SDC_DIR)/func.sdc; echo 'set_max_transition -clock_path 1 [all_clocks]'; } > $(FLAT_FAULT)/slew/func.sdc; \
	$(call flat_fault,slew,$(FLAT_FAULT)/slew/func.sdc,,slew); \
	if [ "$(FLAT_CLOCKS)" != propagated ]; then \
		echo "the clock buffer fault needs a clock tree and can't run with ideal clocks"; exit 1; fi; \
	awk -v root=$(FLAT_HEAD_CLOCK) -v weak=$(FLAT_WEAK_BUFFER) '$(FLAT_SWAP_BUFFER)' $(FLAT_HEAD_NETLIST) $(FLAT_HEAD_NETLIST) \
		> $(FLAT_FAULT)/buffer/cde_head.v 2> $(FLAT_FAULT)/buffer/swapped.txt || \
		{ echo "no clock buffer below the head's $(FLAT_HEAD_CLOCK) port in $(FLAT_HEAD_NETLIST)"; exit 1; }; \
	echo "head clock buffer $$(cat $(FLAT_FAULT)/buffer/swapped.txt) swapped for $(FLAT_WEAK_BUFFER)"; \
	$(call flat_fault,buffer,$(FLAT_SDC_DIR)/func.sdc,HEAD_NETLIST=$(FLAT_FAULT)/buffer/cde_head.v,insertion|skew|slew); \
	[ $$status = 0 ] && echo "flat timing rejected every bad input"; exit $$status
