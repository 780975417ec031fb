# Flow tool tests
# spef_remap.py (flow/lib, used by the ECO): a buffer that took over a load
# gets that load's node, a dropped net leaves the file, and a change that names
# a node the extraction lacks stops it.
SPEF_REMAP_TEST = $(BUILD)/tests/spef_remap

.PHONY: test-spef-remap
test-spef-remap:
	@mkdir -p $(SPEF_REMAP_TEST)
	@printf 'remap n_long far_load/A delay_1/A BUFx4_ASAP7_75t_SL\ndrop n_other\n' > $(SPEF_REMAP_TEST)/good.txt
	@python3 flow/lib/spef_remap.py tests/flow/small.spef $(SPEF_REMAP_TEST)/good.txt $(SPEF_REMAP_TEST)/good.spef
	@grep -qx '\*6 delay_1' $(SPEF_REMAP_TEST)/good.spef || { echo "spef_remap: no name for the new buffer"; exit 1; }
	@grep -qx '\*I \*6:A I \*D BUFx4_ASAP7_75t_SL' $(SPEF_REMAP_TEST)/good.spef || { echo "spef_remap: connection not moved"; exit 1; }
	@grep -qx '2 \*1:2 \*6:A 100' $(SPEF_REMAP_TEST)/good.spef || { echo "spef_remap: wire not moved"; exit 1; }
	@! grep -q '\*4:A' $(SPEF_REMAP_TEST)/good.spef || { echo "spef_remap: old node left"; exit 1; }
	@! grep -q '^\*D_NET \*2 ' $(SPEF_REMAP_TEST)/good.spef || { echo "spef_remap: dropped net kept"; exit 1; }
	@grep -qx '\*5 u_x\\\[1\\\]' $(SPEF_REMAP_TEST)/good.spef || { echo "spef_remap: name map changed"; exit 1; }
	@printf 'remap n_long no_such/A delay_1/A BUFx4_ASAP7_75t_SL\n' > $(SPEF_REMAP_TEST)/bad.txt
	@if python3 flow/lib/spef_remap.py tests/flow/small.spef $(SPEF_REMAP_TEST)/bad.txt $(SPEF_REMAP_TEST)/bad.spef \
		> $(SPEF_REMAP_TEST)/bad.log 2>&1; then echo "spef_remap accepted a pin that the extraction lacks"; exit 1; fi
	@grep -q 'no node no_such/A' $(SPEF_REMAP_TEST)/bad.log || { echo "spef_remap failed for another reason"; cat $(SPEF_REMAP_TEST)/bad.log; exit 1; }
	@echo "spef_remap: moved node, dropped net and rejected unknown pin as expected"
