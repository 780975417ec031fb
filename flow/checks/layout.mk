# Layout targets of the specification on the final databases of both levels

HEAD_DB ?= $(HEAD)/6_final.odb
TOP_DB ?= $(TOP)/6_final.odb
LAYOUT_CHECKS := $(BUILD)/checks/layout

.PHONY: check-layout check-layout-fault

# $(call layout_targets,level,database,log)
layout_targets = LEVEL=$(1) DATABASE=$(2) HEAD_DATABASE=$(HEAD_DB) OUT_DIR=$(basename $(3)) \
	$(OPENROAD) flow/checks/layout_targets.tcl > $(3) 2>&1

# A session that stops before its summary line has failed, whatever it printed.
define layout_verdict
	grep -E "^(PASS|FAIL|channel|keep-out)" $(1); \
	grep -q "^layout targets of" $(1) || { echo "FAIL layout_targets the check stopped early, see $(1)"; status=1; }
endef

check-layout:
	@mkdir -p $(LAYOUT_CHECKS)
	@status=0; \
	$(call layout_targets,cde_head,$(HEAD_DB),$(LAYOUT_CHECKS)/cde_head.log) || status=1; \
	$(call layout_targets,cde_top,$(TOP_DB),$(LAYOUT_CHECKS)/cde_top.log) || status=1; \
	$(call layout_verdict,$(LAYOUT_CHECKS)/cde_head.log); \
	$(call layout_verdict,$(LAYOUT_CHECKS)/cde_top.log); \
	exit $$status

# Each damaged copy must fail with its own FAIL line. The top faults start from
# a reference copy whose PLL nets are routed straight where they had no wire,
# and the keep-out check must pass that reference.
LAYOUT_FAULTS := $(BUILD)/checks/layout_faults
HEAD_LAYOUT_FAULTS := head_utilization head_slvt
TOP_LAYOUT_FAULTS := channel die ring_cell signal_wire pll_net_bend core_supply analog_supply top_slvt vdda_neck vdda_open

# $(call layout_fault,fault,level,database)
define layout_fault
	FAULT=$(1) DATABASE=$(3) FAULT_DATABASE=$(LAYOUT_FAULTS)/$(1).odb $(OPENROAD) tests/cases/layout_faults.tcl \
		> $(LAYOUT_FAULTS)/$(1).make.log 2>&1 || { tail -20 $(LAYOUT_FAULTS)/$(1).make.log; exit 1; }; \
	if $(call layout_targets,$(2),$(LAYOUT_FAULTS)/$(1).odb,$(LAYOUT_FAULTS)/$(1).log); then \
		echo "layout check passed the $(1) fault, see $(LAYOUT_FAULTS)/$(1).log"; status=1; \
	elif grep -E -f $(LAYOUT_FAULTS)/$(1).odb.expect $(LAYOUT_FAULTS)/$(1).log > $(LAYOUT_FAULTS)/$(1).found; then \
		echo "$(1): $$(head -1 $(LAYOUT_FAULTS)/$(1).found | cut -c1-150)"; \
	else \
		echo "layout check missed the $(1) fault, expected /$$(cat $(LAYOUT_FAULTS)/$(1).odb.expect)/ in $(LAYOUT_FAULTS)/$(1).log"; status=1; \
	fi
endef

check-layout-fault:
	@rm -rf $(LAYOUT_FAULTS)
	@mkdir -p $(LAYOUT_FAULTS)
	@FAULT=reference DATABASE=$(TOP_DB) FAULT_DATABASE=$(LAYOUT_FAULTS)/reference.odb $(OPENROAD) tests/cases/layout_faults.tcl \
		> $(LAYOUT_FAULTS)/reference.make.log 2>&1 || { tail -20 $(LAYOUT_FAULTS)/reference.make.log; exit 1; }
	@$(call layout_targets,cde_top,$(LAYOUT_FAULTS)/reference.odb,$(LAYOUT_FAULTS)/reference.log); \
	if grep "^FAIL keep_out" $(LAYOUT_FAULTS)/reference.log || ! grep -q -E -f $(LAYOUT_FAULTS)/reference.odb.expect \
		$(LAYOUT_FAULTS)/reference.log; then \
		echo "the keep-out check does not pass the reference, so its faults prove nothing"; exit 1; fi; \
	echo "reference: $$(grep -c '^PASS keep_out' $(LAYOUT_FAULTS)/reference.log) keep-out items pass"
	@status=0; \
	for fault in $(HEAD_LAYOUT_FAULTS); do \
		$(call layout_fault,$$fault,cde_head,$(HEAD_DB)); \
	done; \
	for fault in $(TOP_LAYOUT_FAULTS); do \
		$(call layout_fault,$$fault,cde_top,$(LAYOUT_FAULTS)/reference.odb); \
	done; \
	if [ $$status = 0 ]; then echo "layout check rejected every damaged copy"; fi; \
	exit $$status
