# Valbonne-CDE build: synthesis, floorplan and placement of each level, and CI

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
NUM_THREADS ?= 4
export FLOW_HOME NUM_THREADS
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export FLOW_DIR := $(CURDIR)/flow

BUILD := $(shell readlink -m build)
OPENROAD := openroad -no_init -exit -threads $(NUM_THREADS)
KLAYOUT := klayout -zz
LEF_DIR := $(PLATFORM_DIR)/lef
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
STD_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Run a tool into a log, and show the log's end when it fails
define run
	@mkdir -p $(dir $(1))
	@echo "$(notdir $(1))"
	@set -o pipefail; ( $(2) ) > $(1) 2>&1 || { tail -40 $(1); echo "failed, see $(1)"; exit 1; }
endef

# Content stamps
# A stage depends on a stamp file that holds the sha256 of its input files and
# settings, and the stamp is rewritten only when that hash changes. A fresh
# checkout gives every source a new date, so dates alone would redo every stage
# on a kept build/.
STAMPS = $(BUILD)/stamps
YOSYS_VERSION = $(eval YOSYS_VERSION := $$(shell yosys -V 2>/dev/null))$(YOSYS_VERSION)
OPENROAD_VERSION = $(eval OPENROAD_VERSION := $$(shell openroad -version 2>/dev/null))$(OPENROAD_VERSION)

# $(call content_stamp,name,files,settings)
define content_stamp
$(STAMPS)/$(1).sha256: FORCE
	@mkdir -p $$(dir $$@)
	@{ sha256sum $(2) | awk '{print $$$$1}'; echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs of $(1) changed"; fi
endef

.PHONY: FORCE
FORCE:

# RTL lists
# The design files name the sources once they exist. Until then the package
# comes first and every other file follows, and read_slang keeps what the top needs.
design_files = $(if $(wildcard designs/$(1).json),$(shell jq -r '.files[]' designs/$(1).json),rtl/cde_pkg.sv $(filter-out rtl/cde_pkg.sv,$(sort $(wildcard rtl/*.sv))))
RTL_HEAD := $(call design_files,cde_head)
RTL_TOP := $(if $(wildcard design.json),$(shell jq -r '.files[]' design.json),$(call design_files,cde_top))

# Synthesis settings
export CLOCK_PERIOD_PS := 888.9
export ABC_DELAY_FRACTION ?= 0.8
export CLOCK_GATING ?= 1
export CLOCK_GATING_MIN_FLOPS ?= 8

.PHONY: all synth-head floorplan-head place-head image-head cts-head abstract-head check-floorplan-head check-floorplan-fault \
	synth-top floorplan-top place-top image-top check-floorplan-top check-floorplan-top-fault lint signoff-design signoff-early ci clean-head clean-top \
	cts-head route-head final-head cts-top route-top final-top eco-head eco-top eco-top-shift signoff handoff

all: final-head abstract-head final-top

# Head
HEAD := $(BUILD)/cde_head
HEAD_SDC ?= flow/cde_head/func.sdc
HEAD_MACROS := fakeram7_64x256 fakeram7_128x64
# Each stage's stamp holds the flow files that the stage sources.
FLOW_BASE := flow/lib/setup.tcl flow/lib/reports.tcl flow/lib/database.tcl
FLOW_CLOCK := flow/lib/placement.tcl flow/lib/clock.tcl flow/scan.tcl
HEAD_FLOW := $(FLOW_BASE) flow/cde_head/setup.tcl

synth-head: $(HEAD)/synth.v
floorplan-head: $(HEAD)/2_floorplan.odb
place-head: $(HEAD)/3_place.odb $(HEAD)/reports/3_place.png

$(eval $(call content_stamp,head_synth,$(RTL_HEAD) flow/synth/synth.tcl flow/synth/scan_map.v,\
	$(CLOCK_PERIOD_PS) $(ABC_DELAY_FRACTION) $(CLOCK_GATING) $(CLOCK_GATING_MIN_FLOPS) $(HEAD_MACROS) $(YOSYS_VERSION)))
$(eval $(call content_stamp,head_floorplan,$(HEAD_SDC) $(HEAD_FLOW) flow/cde_head/floorplan.tcl flow/cde_head/pdn.tcl,\
	$(HEAD_SDC) $(OPENROAD_VERSION)))
$(eval $(call content_stamp,head_place,$(HEAD_SDC) $(HEAD_FLOW) flow/cde_head/place.tcl flow/scan.tcl,$(HEAD_SDC) $(OPENROAD_VERSION)))

$(HEAD)/synth.v: $(STAMPS)/head_synth.sha256
	$(call run,$(HEAD)/logs/1_synth.log,DESIGN=cde_head OUT_DIR=$(HEAD) RTL_FILES="$(RTL_HEAD)" \
		MACRO_LIBS="$(foreach m,$(HEAD_MACROS),$(LIB_DIR)/$(m).lib)" yosys -c flow/synth/synth.tcl)
	@cat $(HEAD)/reports/synth_cells.rpt

$(HEAD)/2_floorplan.odb: $(HEAD)/synth.v $(STAMPS)/head_floorplan.sha256
	$(call run,$(HEAD)/logs/2_floorplan.log,BUILD_DIR=$(HEAD) SDC_FILE=$(HEAD_SDC) $(OPENROAD) flow/cde_head/floorplan.tcl)

$(HEAD)/3_place.odb: $(HEAD)/2_floorplan.odb $(STAMPS)/head_place.sha256
	$(call run,$(HEAD)/logs/3_place.log,BUILD_DIR=$(HEAD) SDC_FILE=$(HEAD_SDC) $(OPENROAD) flow/cde_head/place.tcl)
	@cat $(HEAD)/reports/3_place_cells.rpt

$(eval $(call content_stamp,layout_image,flow/lib/layout_image.py,))

$(HEAD)/reports/3_place.png: $(HEAD)/3_place.odb $(STAMPS)/layout_image.sha256
	$(call run,$(HEAD)/logs/3_place_image.log,echo "read_db $<; write_def $(HEAD)/3_place.def" | $(OPENROAD) && \
		$(KLAYOUT) -r flow/lib/layout_image.py -rd layout=$(HEAD)/3_place.def \
		-rd lefs="$(STD_LEFS) $(foreach m,$(HEAD_MACROS),$(LEF_DIR)/$(m).lef)" -rd png=$@ -rd width=600 -rd height=660)

image-head: $(HEAD)/reports/3_place.png

cts-head: $(HEAD)/4_cts.odb
route-head: $(HEAD)/5_route.odb
final-head: $(HEAD)/6_final.odb $(HEAD)/6_final.gds $(HEAD)/reports/6_final.png

$(eval $(call content_stamp,head_cts,$(HEAD_SDC) $(HEAD_FLOW) $(FLOW_CLOCK) flow/cde_head/clock.tcl,$(HEAD_SDC) $(OPENROAD_VERSION)))
$(eval $(call content_stamp,head_global_route,$(HEAD_SDC) $(HEAD_FLOW) flow/lib/placement.tcl flow/lib/global_route.tcl,$(HEAD_SDC) $(OPENROAD_VERSION)))
$(eval $(call content_stamp,head_route,$(HEAD_SDC) $(HEAD_FLOW) flow/lib/detail_route.tcl,$(HEAD_SDC) $(OPENROAD_VERSION)))
$(eval $(call content_stamp,head_final,$(HEAD_SDC) $(HEAD_FLOW) flow/lib/final.tcl,$(HEAD_SDC) $(OPENROAD_VERSION)))

$(HEAD)/4_cts.odb: $(HEAD)/3_place.odb $(STAMPS)/head_cts.sha256
	$(call run,$(HEAD)/logs/4_cts.log,BUILD_DIR=$(HEAD) SDC_FILE=$(HEAD_SDC) $(OPENROAD) flow/cde_head/clock.tcl)
	@cat $(HEAD)/reports/4_cts_cells.rpt

$(HEAD)/5_1_global_route.odb: $(HEAD)/4_cts.odb $(STAMPS)/head_global_route.sha256
	$(call run,$(HEAD)/logs/5_1_global_route.log,LEVEL=cde_head BUILD_DIR=$(HEAD) SDC_FILE=$(HEAD_SDC) $(OPENROAD) flow/lib/global_route.tcl)
	@head -3 $(HEAD)/reports/5_1_route_timing.rpt 2>/dev/null || head -3 $(HEAD)/reports/5_1_global_route_timing.rpt

$(HEAD)/5_route.odb: $(HEAD)/5_1_global_route.odb $(STAMPS)/head_route.sha256
	$(call run,$(HEAD)/logs/5_route.log,LEVEL=cde_head BUILD_DIR=$(HEAD) SDC_FILE=$(HEAD_SDC) $(OPENROAD) flow/lib/detail_route.tcl)
	@cat $(HEAD)/reports/5_route_cells.rpt

# ECO
# A scripted timing and electrical repair on the routed database, which the
# head's final stage takes. HEAD_FINAL_SOURCE=5_route leaves it out.
HEAD_FINAL_SOURCE ?= 5_3_eco
eco-head: $(HEAD)/5_3_eco.odb

$(eval $(call content_stamp,head_eco,$(HEAD_SDC) $(HEAD_FLOW) flow/lib/placement.tcl flow/lib/eco.tcl flow/lib/spef_remap.py flow/lib/eco_route.tcl,$(HEAD_SDC) $(OPENROAD_VERSION)))

$(HEAD)/5_3_eco.odb: $(HEAD)/5_route.odb $(STAMPS)/head_eco.sha256
	$(call run,$(HEAD)/logs/5_3_eco.log,LEVEL=cde_head BUILD_DIR=$(HEAD) SDC_FILE=$(HEAD_SDC) $(OPENROAD) flow/lib/eco.tcl)
	@cat $(HEAD)/reports/5_3_eco_cells.rpt

$(HEAD)/6_final.odb: $(HEAD)/$(HEAD_FINAL_SOURCE).odb $(STAMPS)/head_final.sha256
	$(call run,$(HEAD)/logs/6_final.log,LEVEL=cde_head BUILD_DIR=$(HEAD) SDC_FILE=$(HEAD_SDC) \
		FINAL_SOURCE=$(HEAD_FINAL_SOURCE) $(OPENROAD) flow/lib/final.tcl)

# GDS
# The fakeram views have no layout, so their cells stay empty in the stream.
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
STD_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Via cells
# KLayout names a via cell after the DEF's via, and the router names its vias
# by cut pattern alone, so the head and the top each had a VIA45_1_2_58_58 with
# its own M4 enclosure. The merge into the top's stream joins cells of one
# name, and every head then drew the top's larger enclosure. Each level's via
# cells therefore carry the design name as a prefix.
GDS_PREFIX_VIAS = python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	vias = [cell for cell in layout.each_cell() if cell.name.startswith("VIA_")]; \
	[setattr(cell, "name", sys.argv[2] + "_" + cell.name) for cell in vias]; layout.write(sys.argv[3])'

$(eval $(call content_stamp,gds_stream,$(FLOW_HOME)/util/def2stream.py $(KLAYOUT_TECH),via cells prefixed with the design name))

# $(call stream_gds,level dir,design,lefs,gds files)
define stream_gds
	$(call run,$(1)/logs/6_gds.log,python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
		--output $(1)/klayout.lyt --lef-files $(3) --reference-dir $(1) && \
		GDS_ALLOW_EMPTY='fakeram.*|cde_pll' $(KLAYOUT) -rd design_name=$(2) -rd in_def=$(1)/6_final.def -rd in_files="$(4)" \
		-rd seal_file="" -rd out_file=$(1)/6_final_merged.gds -rd tech_file=$(1)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py && \
		$(GDS_PREFIX_VIAS) $(1)/6_final_merged.gds $(2) $(1)/6_final.gds && rm $(1)/6_final_merged.gds)
endef

$(HEAD)/6_final.gds: $(HEAD)/6_final.odb $(STAMPS)/gds_stream.sha256
	$(call stream_gds,$(HEAD),cde_head,$(STD_LEFS) $(foreach m,$(HEAD_MACROS),$(LEF_DIR)/$(m).lef),$(STD_GDS))

$(HEAD)/reports/6_final.png: $(HEAD)/6_final.odb $(STAMPS)/layout_image.sha256
	$(call run,$(HEAD)/logs/6_final_image.log,$(KLAYOUT) -r flow/lib/layout_image.py -rd layout=$(HEAD)/6_final.def \
		-rd lefs="$(STD_LEFS) $(foreach m,$(HEAD_MACROS),$(LEF_DIR)/$(m).lef)" -rd png=$@ -rd width=600 -rd height=660)

check-floorplan-head: $(HEAD)/3_place.odb
	$(call run,$(HEAD)/logs/floorplan_check.log,BUILD_DIR=$(HEAD) LEVEL=cde_head DATABASE=$< $(OPENROAD) flow/checks/floorplan_check.tcl)
	@grep -E "^(PASS|FAIL)" $(HEAD)/logs/floorplan_check.log

# The check must reject a database that breaks the floorplan on purpose.
check-floorplan-fault: $(HEAD)/3_place.odb
	$(call run,$(HEAD)/faults/make_fault.log,BUILD_DIR=$(HEAD) DATABASE=$< FAULT_DATABASE=$(HEAD)/faults/bad_floorplan.odb \
		$(OPENROAD) tests/faults/bad_floorplan.tcl)
	@if BUILD_DIR=$(HEAD) LEVEL=cde_head DATABASE=$(HEAD)/faults/bad_floorplan.odb $(OPENROAD) flow/checks/floorplan_check.tcl \
		> $(HEAD)/faults/floorplan_check.log 2>&1; then \
		echo "floorplan check passed a bad database, see $(HEAD)/faults/floorplan_check.log"; exit 1; fi
	@for item in macros keepouts pins chains supplies; do \
		grep -q "^FAIL $$item" $(HEAD)/faults/floorplan_check.log || { echo "floorplan check missed the broken $$item"; exit 1; }; done
	@echo "floorplan check rejected the bad database: $$(grep -c '^FAIL' $(HEAD)/faults/floorplan_check.log) items failed"

# Abstract for the top, one corner a session
# The LEF is written in the slow corner's session.
ABSTRACT_STAGE ?= 6_final

abstract-head: $(foreach corner,ss tt ff,$(HEAD)/cde_head_$(corner).lib) $(HEAD)/cde_head.lef

$(eval $(call content_stamp,head_abstract,$(HEAD_SDC) $(HEAD_FLOW) flow/cde_head/abstract.tcl,\
	$(HEAD_SDC) $(ABSTRACT_STAGE) $(OPENROAD_VERSION)))

$(HEAD)/cde_head_%.lib: $(HEAD)/$(ABSTRACT_STAGE).odb $(STAMPS)/head_abstract.sha256
	$(call run,$(HEAD)/logs/abstract_$*.log,BUILD_DIR=$(HEAD) SDC_FILE=$(HEAD_SDC) CORNER=$$(echo $* | tr a-z A-Z) \
		ABSTRACT_STAGE=$(ABSTRACT_STAGE) $(OPENROAD) flow/cde_head/abstract.tcl)

$(HEAD)/cde_head.lef: $(HEAD)/cde_head_ss.lib

clean-head:
	rm -rf $(HEAD)

# Top
# The head is a black box here. Its Liberty and LEF come from the placed head.
TOP := $(BUILD)/cde_top
TOP_MACROS := fakeram7_2048x39

synth-top: $(TOP)/synth.v

$(eval $(call content_stamp,top_synth,$(RTL_TOP) flow/synth/synth.tcl flow/synth/scan_map.v $(wildcard views/cde_pll_ss.lib),\
	$(CLOCK_PERIOD_PS) $(ABC_DELAY_FRACTION) $(CLOCK_GATING) $(CLOCK_GATING_MIN_FLOPS) $(TOP_MACROS) $(YOSYS_VERSION)))

$(TOP)/synth.v: $(STAMPS)/top_synth.sha256
	$(call run,$(TOP)/logs/1_synth.log,DESIGN=cde_top OUT_DIR=$(TOP) RTL_FILES="$(RTL_TOP)" BLACK_BOXES="cde_head" \
		MACRO_LIBS="$(foreach m,$(TOP_MACROS) $(HEAD_MACROS),$(LIB_DIR)/$(m).lib) $(wildcard views/cde_pll_ss.lib)" yosys -c flow/synth/synth.tcl)
	@cat $(TOP)/reports/synth_cells.rpt

TOP_SDC ?= flow/cde_top/func.sdc
TOP_FLOW := $(FLOW_BASE) flow/cde_top/setup.tcl
TOP_VIEWS := views/cde_pll.lef views/cde_pll_ss.lib
HEAD_VIEWS := $(HEAD)/cde_head.lef $(foreach corner,ss tt ff,$(HEAD)/cde_head_$(corner).lib)

floorplan-top: $(TOP)/2_floorplan.odb
place-top: $(TOP)/3_place.odb $(TOP)/reports/3_place.png

$(eval $(call content_stamp,top_floorplan,$(TOP_SDC) $(TOP_FLOW) $(TOP_VIEWS) flow/cde_top/floorplan.tcl flow/cde_top/pdn.tcl \
	flow/cde_top/bumps.toml,$(TOP_SDC) $(OPENROAD_VERSION)))
$(eval $(call content_stamp,top_place,$(TOP_SDC) $(TOP_FLOW) $(TOP_VIEWS) flow/lib/placement.tcl flow/cde_top/place.tcl flow/scan.tcl,\
	$(TOP_SDC) $(OPENROAD_VERSION)))

$(TOP)/2_floorplan.odb: $(TOP)/synth.v $(HEAD_VIEWS) $(STAMPS)/top_floorplan.sha256
	$(call run,$(TOP)/logs/2_floorplan.log,BUILD_DIR=$(TOP) HEAD_DIR=$(HEAD) SDC_FILE=$(TOP_SDC) $(OPENROAD) flow/cde_top/floorplan.tcl)

$(TOP)/3_place.odb: $(TOP)/2_floorplan.odb $(HEAD_VIEWS) $(STAMPS)/top_place.sha256
	$(call run,$(TOP)/logs/3_place.log,BUILD_DIR=$(TOP) HEAD_DIR=$(HEAD) SDC_FILE=$(TOP_SDC) $(OPENROAD) flow/cde_top/place.tcl)
	@cat $(TOP)/reports/3_place_cells.rpt

$(TOP)/reports/3_place.png: $(TOP)/3_place.odb $(HEAD_VIEWS) $(STAMPS)/layout_image.sha256
	$(call run,$(TOP)/logs/3_place_image.log,echo "read_db $<; write_def $(TOP)/3_place.def" | $(OPENROAD) && \
		$(KLAYOUT) -r flow/lib/layout_image.py -rd layout=$(TOP)/3_place.def \
		-rd lefs="$(STD_LEFS) $(foreach m,$(TOP_MACROS),$(LEF_DIR)/$(m).lef) $(HEAD)/cde_head.lef $(CURDIR)/views/cde_pll.lef" \
		-rd png=$@ -rd width=600 -rd height=610)

image-top: $(TOP)/reports/3_place.png

cts-top: $(TOP)/4_cts.odb
route-top: $(TOP)/5_route.odb
final-top: $(TOP)/6_final.odb $(TOP)/6_final.gds $(TOP)/reports/6_final.png

$(eval $(call content_stamp,top_cts,$(TOP_SDC) $(TOP_FLOW) $(TOP_VIEWS) $(FLOW_CLOCK) flow/cde_top/clock.tcl flow/cde_top/balance.tcl,$(TOP_SDC) $(OPENROAD_VERSION)))
$(eval $(call content_stamp,top_global_route,$(TOP_SDC) $(TOP_FLOW) $(TOP_VIEWS) flow/lib/placement.tcl flow/lib/global_route.tcl flow/cde_top/balance.tcl flow/scan.tcl,$(TOP_SDC) $(OPENROAD_VERSION)))
$(eval $(call content_stamp,top_route,$(TOP_SDC) $(TOP_FLOW) $(TOP_VIEWS) flow/lib/detail_route.tcl,$(TOP_SDC) $(OPENROAD_VERSION)))
$(eval $(call content_stamp,top_final,$(TOP_SDC) $(TOP_FLOW) $(TOP_VIEWS) flow/lib/final.tcl,$(TOP_SDC) $(OPENROAD_VERSION)))

$(TOP)/4_cts.odb: $(TOP)/3_place.odb $(HEAD_VIEWS) $(STAMPS)/top_cts.sha256
	$(call run,$(TOP)/logs/4_cts.log,BUILD_DIR=$(TOP) HEAD_DIR=$(HEAD) SDC_FILE=$(TOP_SDC) $(OPENROAD) flow/cde_top/clock.tcl)
	@cat $(TOP)/reports/4_cts_cells.rpt

$(TOP)/5_1_global_route.odb: $(TOP)/4_cts.odb $(STAMPS)/top_global_route.sha256
	$(call run,$(TOP)/logs/5_1_global_route.log,LEVEL=cde_top BUILD_DIR=$(TOP) HEAD_DIR=$(HEAD) SDC_FILE=$(TOP_SDC) $(OPENROAD) flow/lib/global_route.tcl)
	@head -3 $(TOP)/reports/5_1_route_timing.rpt 2>/dev/null || head -3 $(TOP)/reports/5_1_global_route_timing.rpt

$(TOP)/5_route.odb: $(TOP)/5_1_global_route.odb $(STAMPS)/top_route.sha256
	$(call run,$(TOP)/logs/5_route.log,LEVEL=cde_top BUILD_DIR=$(TOP) HEAD_DIR=$(HEAD) SDC_FILE=$(TOP_SDC) $(OPENROAD) flow/lib/detail_route.tcl)
	@cat $(TOP)/reports/5_route_cells.rpt

# ECO
# The same repair on the top's routed database. A second pass on the shift
# constraints repairs hold between the register tree and the core tree, which
# the func constraints treat as asynchronous. It balances the register tree in
# shift mode on the extracted wires and keeps the func crossings' bounds, and
# on the top of record top-eco-balance it took shift hold from -108.5 to
# -13.9 ps with func setup at -28.5 ps (-26.4 ps before it) and routed clean,
# so the final stage takes it. TOP_FINAL_SOURCE=5_3_eco leaves it out, and
# TOP_FINAL_SOURCE=5_route the whole ECO.
TOP_FINAL_SOURCE ?= 5_4_eco_shift
TOP_SHIFT_SDC := flow/cde_top/shift.sdc
eco-top: $(TOP)/5_3_eco.odb
eco-top-shift: $(TOP)/5_4_eco_shift.odb

$(eval $(call content_stamp,top_eco,$(TOP_SDC) $(TOP_FLOW) flow/lib/placement.tcl flow/lib/eco.tcl flow/lib/spef_remap.py flow/lib/eco_route.tcl flow/cde_top/balance.tcl flow/scan.tcl,$(TOP_SDC) $(OPENROAD_VERSION)))
$(eval $(call content_stamp,top_eco_shift,$(TOP_SHIFT_SDC) $(TOP_FLOW) flow/lib/placement.tcl flow/lib/eco.tcl flow/lib/spef_remap.py flow/lib/eco_route.tcl flow/cde_top/balance.tcl flow/scan.tcl,$(TOP_SHIFT_SDC) $(OPENROAD_VERSION)))

$(TOP)/5_3_eco.odb: $(TOP)/5_route.odb $(STAMPS)/top_eco.sha256
	$(call run,$(TOP)/logs/5_3_eco.log,LEVEL=cde_top BUILD_DIR=$(TOP) HEAD_DIR=$(HEAD) SDC_FILE=$(TOP_SDC) $(OPENROAD) flow/lib/eco.tcl)
	@cat $(TOP)/reports/5_3_eco_cells.rpt

$(TOP)/5_4_eco_shift.odb: $(TOP)/5_3_eco.odb $(STAMPS)/top_eco_shift.sha256
	$(call run,$(TOP)/logs/5_4_eco_shift.log,ECO_MODE=shift LEVEL=cde_top BUILD_DIR=$(TOP) HEAD_DIR=$(HEAD) \
		SDC_FILE=$(TOP_SHIFT_SDC) $(OPENROAD) flow/lib/eco.tcl)
	@cat $(TOP)/reports/5_4_eco_shift_cells.rpt

$(TOP)/6_final.odb: $(TOP)/$(TOP_FINAL_SOURCE).odb $(STAMPS)/top_final.sha256
	$(call run,$(TOP)/logs/6_final.log,LEVEL=cde_top BUILD_DIR=$(TOP) HEAD_DIR=$(HEAD) SDC_FILE=$(TOP_SDC) \
		FINAL_SOURCE=$(TOP_FINAL_SOURCE) $(OPENROAD) flow/lib/final.tcl)

TOP_LEFS := $(STD_LEFS) $(foreach m,$(TOP_MACROS),$(LEF_DIR)/$(m).lef) $(HEAD)/cde_head.lef $(CURDIR)/views/cde_pll.lef

$(TOP)/6_final.gds: $(TOP)/6_final.odb $(HEAD)/6_final.gds $(STAMPS)/gds_stream.sha256
	$(call stream_gds,$(TOP),cde_top,$(TOP_LEFS),$(STD_GDS) $(HEAD)/6_final.gds)

$(TOP)/reports/6_final.png: $(TOP)/6_final.odb $(STAMPS)/layout_image.sha256
	$(call run,$(TOP)/logs/6_final_image.log,$(KLAYOUT) -r flow/lib/layout_image.py -rd layout=$(TOP)/6_final.def \
		-rd lefs="$(TOP_LEFS)" -rd png=$@ -rd width=600 -rd height=610)

check-floorplan-top: $(TOP)/3_place.odb
	$(call run,$(TOP)/logs/floorplan_check.log,HEAD_DIR=$(HEAD) DATABASE=$< $(OPENROAD) flow/checks/top_floorplan_check.tcl)
	@grep -E "^(PASS|FAIL)" $(TOP)/logs/floorplan_check.log

check-floorplan-top-fault: $(TOP)/3_place.odb
	$(call run,$(TOP)/faults/make_fault.log,HEAD_DIR=$(HEAD) DATABASE=$< FAULT_DATABASE=$(TOP)/faults/bad_floorplan.odb \
		$(OPENROAD) tests/faults/bad_top_floorplan.tcl)
	@if HEAD_DIR=$(HEAD) DATABASE=$(TOP)/faults/bad_floorplan.odb $(OPENROAD) flow/checks/top_floorplan_check.tcl \
		> $(TOP)/faults/floorplan_check.log 2>&1; then \
		echo "top floorplan check passed a bad database, see $(TOP)/faults/floorplan_check.log"; exit 1; fi
	@for item in macros keepouts pins chains supplies; do \
		grep -q "^FAIL $$item" $(TOP)/faults/floorplan_check.log || { echo "top floorplan check missed the broken $$item"; exit 1; }; done
	@echo "top floorplan check rejected the bad database: $$(grep -c '^FAIL' $(TOP)/faults/floorplan_check.log) items failed"

clean-top:
	rm -rf $(TOP)

# Checks
lint:
	$(call run,$(BUILD)/lint/lint.log,yosys -p "read_liberty -lib $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
		$(foreach m,$(HEAD_MACROS) $(TOP_MACROS),$(LIB_DIR)/$(m).lib); read_slang --top cde_top $(RTL_TOP); hierarchy -check -top cde_top; proc; check -assert")
	@echo "lint clean"

# SIGNOFF_OUT sends the reports to a folder of one's own instead of build/signoff.
SIGNOFF_OUT ?=
signoff_out = $(if $(SIGNOFF_OUT),--out $(SIGNOFF_OUT)/$(1))

# The top's mutants cover every module of both levels, since the head is
# tested where it stands in the top's bench.
signoff-design:
	@status=0; \
	signoff run signoff/cde_head.toml -j $(NUM_THREADS) --only lock,design,bench $(call signoff_out,cde_head) || status=1; \
	signoff run signoff/cde_top.toml -j $(NUM_THREADS) --only lock,design,bench,mutants,coverage $(call signoff_out,cde_top) || status=1; \
	exit $$status

# Full sign-off
# Both levels to GDS, the command on each, then the project's own checks of the
# targets that the command does not measure, all on the final layouts. Every
# step runs, so one report shows every miss. The head's sign-off runs while the
# top is built from the head's views, and its output is shown when it ends.
OWN_CHECKS := flat-timing check-layout scan-shift-sim reset-x-sim check-lookup-latency
OWN_CHECK_FAULTS := $(addsuffix -fault,$(OWN_CHECKS))
FINAL_NETLISTS := HEAD_NETLIST=$(HEAD)/6_final.v TOP_NETLIST=$(TOP)/6_final.v
HEAD_SIGNOFF_LOG := $(BUILD)/logs/signoff_cde_head.log

signoff: final-head abstract-head
	@status=0; mkdir -p $(dir $(HEAD_SIGNOFF_LOG)); \
	signoff run signoff/cde_head.toml -j $(NUM_THREADS) $(call signoff_out,cde_head) > $(HEAD_SIGNOFF_LOG) 2>&1 & \
	head_run=$$!; \
	if $(MAKE) --no-print-directory final-top; then \
		signoff run signoff/cde_top.toml -j $(NUM_THREADS) $(call signoff_out,cde_top) || status=1; \
	else \
		echo "final-top failed, so the top's sign-off did not run"; status=1; \
	fi; \
	wait $$head_run || status=1; \
	cat $(HEAD_SIGNOFF_LOG); \
	for check in $(OWN_CHECKS) $(OWN_CHECK_FAULTS); do \
		$(MAKE) --no-print-directory $(FINAL_NETLISTS) $$check || { echo "$$check failed"; status=1; }; \
	done; \
	exit $$status

# Hand-off views
# The views are taken from the databases as they stand, and nothing is rebuilt
# here. The target fails when a file is missing, or when make would rebuild a
# database or view for the checkout, so every view is of the checkout's commit.
# The manifest also holds each copied view to the file that a sign-off run read.
HANDOFF := $(BUILD)/handoff
HANDOFF_SIGNOFF := $(or $(SIGNOFF_OUT),$(BUILD)/signoff)
HANDOFF_BUILT := $(HEAD)/6_final.odb $(HEAD)/6_final.gds $(HEAD_VIEWS) $(TOP)/6_final.odb $(TOP)/6_final.gds

# Flat timing reports of each mode and corner, with the summary and the head budget table
HANDOFF_FLAT := $(BUILD)/flat
HANDOFF_FLAT_REPORTS := flat/summary.txt=flat-timing=$(HANDOFF_FLAT)/summary.txt \
	flat/head_budgets.txt=flat-timing=$(HANDOFF_FLAT)/head_budgets.txt \
	$(foreach corner,SS TT FF,$(foreach report,setup hold clock_latency clock_slew,\
		flat/func_$(corner)_$(report).rpt=flat-timing=$(HANDOFF_FLAT)/func_$(corner)/$(report).rpt) \
		$(foreach report,setup hold clock_slew,flat/shift_$(corner)_$(report).rpt=flat-timing=$(HANDOFF_FLAT)/shift_$(corner)/$(report).rpt))

# Copied views, as name=target=source
HANDOFF_COPIES := cde_top.gds=final-top=$(TOP)/6_final.gds cde_top.v=final-top=$(TOP)/6_final.v \
	cde_head.gds=final-head=$(HEAD)/6_final.gds cde_head.v=final-head=$(HEAD)/6_final.v \
	cde_head.lef=abstract-head=$(HEAD)/cde_head.lef \
	$(foreach corner,ss tt ff,cde_head_$(corner).lib=abstract-head=$(HEAD)/cde_head_$(corner).lib) \
	$(foreach level,cde_head cde_top,$(foreach corner,SS TT FF,\
		spef/$(level)_$(corner).spef=signoff=$(HANDOFF_SIGNOFF)/$(level)/parasitics/$(corner).spef)) \
	$(foreach level,cde_head cde_top,$(foreach mode,func shift,sdc/$(level)_$(mode).sdc=committed=flow/$(level)/$(mode).sdc)) \
	cde_pll.lef=committed=views/cde_pll.lef $(foreach corner,ss tt ff,cde_pll_$(corner).lib=committed=views/cde_pll_$(corner).lib) \
	$(HANDOFF_FLAT_REPORTS)
HANDOFF_RUNS := $(foreach level,cde_head cde_top,$(level)=$(HANDOFF_SIGNOFF)/$(level)/report.json=$(BUILD)/$(level)/6_final.odb)

handoff: $(wildcard $(STAMPS)/*.sha256)
	@missing=""; for file in $(HANDOFF_BUILT) $(foreach view,$(HANDOFF_COPIES),$(lastword $(subst =, ,$(view)))) \
		$(foreach run,$(HANDOFF_RUNS),$(word 2,$(subst =, ,$(run)))); do [ -s $$file ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "handoff rebuilds nothing, and these files are missing:$$missing"; exit 1; fi
	@$(MAKE) --no-print-directory -q -o FORCE $(HANDOFF_BUILT) || \
		{ echo "handoff rebuilds nothing, and the databases or views are out of date with the checkout: run make signoff first"; exit 1; }
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/spef $(HANDOFF)/sdc $(HANDOFF)/flat $(HANDOFF)/logs
	@for view in $(HANDOFF_COPIES); do cp $${view##*=} $(HANDOFF)/$${view%%=*} || exit 1; done
	$(call run,$(HANDOFF)/logs/abstract_top.log,BUILD_DIR=$(TOP) LEF_FILE=$(HANDOFF)/cde_top.lef $(OPENROAD) flow/cde_top/abstract.tcl)
	@python3 flow/handoff_manifest.py --folder $(HANDOFF) $(foreach run,$(HANDOFF_RUNS),--run $(run)) \
		$(HANDOFF_COPIES) cde_top.lef=handoff

# CI places the head only. The top is judged on its synthesized netlist, with
# the head's views from its placed database.
signoff-early: $(HEAD)/3_place.odb $(TOP)/synth.v abstract-head
	@status=0; \
	signoff run signoff/cde_head.toml -j $(NUM_THREADS) --early $(HEAD)/3_place.odb $(call signoff_out,cde_head.early) || status=1; \
	signoff run signoff/cde_top.toml -j $(NUM_THREADS) --early $(TOP)/synth.v $(call signoff_out,cde_top.early) || status=1; \
	exit $$status

# Every step runs, so one CI report shows every miss.
CI_STEPS := lint test-spef-remap signoff-design place-head check-floorplan-head check-floorplan-fault synth-top signoff-early

# CI stops at placement, so the top's early run takes the head's views from
# its placed database.
ci:
	@status=0; for step in $(CI_STEPS); do $(MAKE) --no-print-directory ABSTRACT_STAGE=3_place $$step || status=1; done; \
	exit $$status

# Own target checks and simulations, one file per area
include $(wildcard flow/checks/*.mk tests/*/*.mk)
