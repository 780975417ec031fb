# Equivalence of the register block with its RTL before its clock-gate
# enables were written as each write's own acceptance (commit e955fcb), and
# the fault run: a copy whose descriptor enable drops a term must fail it.
# The TABLE_CMD operation 2 refusal came later and changes behaviour, so the
# gold gets it from a patch and the proof covers the enables alone.
EQUIV_DIR := $(BUILD)/equiv
EQUIV_BASE ?= e955fcb

.PHONY: equiv-core-regs equiv-core-regs-fault

$(EQUIV_DIR)/cde_core_regs_gold.sv:
	@mkdir -p $(dir $@)
	@git show $(EQUIV_BASE):rtl/cde_core_regs.sv > $@ || { rm -f $@; echo "commit $(EQUIV_BASE) is not in this clone"; exit 1; }
	@patch -s $@ < tests/cases/core_regs_table_clear_refusal.patch || { rm -f $@; echo "the operation 2 refusal does not apply to the gold"; exit 1; }

equiv-core-regs: $(EQUIV_DIR)/cde_core_regs_gold.sv
	$(call run,$(EQUIV_DIR)/core_regs.log,tests/equiv/core_regs_equiv.sh $< rtl/cde_core_regs.sv $(EQUIV_DIR)/core_regs_proof.log)
	@echo "cde_core_regs is equivalent to its RTL of commit $(EQUIV_BASE)"

equiv-core-regs-fault: $(EQUIV_DIR)/cde_core_regs_gold.sv
	@rm -rf $(EQUIV_DIR)/fault && mkdir -p $(EQUIV_DIR)/fault/rtl
	@cp rtl/cde_core_regs.sv $(EQUIV_DIR)/fault/rtl/
	@patch -s -p1 -d $(EQUIV_DIR)/fault < tests/cases/core_regs_descriptor_enable.patch
	@if tests/equiv/core_regs_equiv.sh $< $(EQUIV_DIR)/fault/rtl/cde_core_regs.sv $(EQUIV_DIR)/fault/proof.log \
		> $(EQUIV_DIR)/fault/run.log 2>&1; then echo "the equivalence check passed a changed descriptor enable"; exit 1; fi
	@grep -q 'Unproven.*u_descriptor_gate.enable' $(EQUIV_DIR)/fault/proof.log || \
		{ tail -5 $(EQUIV_DIR)/fault/run.log; echo "the equivalence check failed, but not on the descriptor enable"; exit 1; }
	@echo "the equivalence check rejected the changed descriptor enable"
