# Head unit bench (Verilator): make run with the behavioural pipe, make run PIPE=rtl with cde_tile_pipe
ROOT ?= ../../..
MODELS ?= $(ROOT)/tb/models
PIPE ?= model
BUILD ?= $(ROOT)/build/unit_head/$(PIPE)
THREADS ?= 4

HEAD_RTL := cde_pkg.sv cde_clock_gate.sv cde_sram_128x64.sv cde_sram_64x256.sv cde_crc32.sv cde_lookup.sv \
	cde_slot_queue.sv cde_desc_store.sv cde_tile_buffer.sv cde_stream_out.sv cde_head_ctrl.sv cde_head.sv
PIPE_RTL := cde_compressor.sv cde_skid_buffer.sv cde_read_fifo.sv cde_visibility.sv cde_fetch.sv cde_compose.sv cde_tile_pipe.sv
SIM_MODELS := $(MODELS)/fakeram7_128x64.sv $(MODELS)/fakeram7_64x256.sv icg_model.sv clock_gate_check.sv

ifeq ($(PIPE),rtl)
SOURCES := $(addprefix $(ROOT)/rtl/, $(HEAD_RTL) $(PIPE_RTL)) head_tb_pkg.sv tb_head.sv
DEFINES := +define+RTL_PIPE
else
SOURCES := $(addprefix $(ROOT)/rtl/, $(HEAD_RTL)) head_tb_pkg.sv tile_pipe_model.sv tb_head.sv
DEFINES :=
endif

.PHONY: run clean

run: $(BUILD)/obj/Vtb_head
	$(BUILD)/obj/Vtb_head | tee $(BUILD)/run.log
	grep -q "^BENCH PASS" $(BUILD)/run.log

$(BUILD)/crc_cases.svh: gen_crc_cases.py
	mkdir -p $(BUILD)
	python3 gen_crc_cases.py 0xff102030 5 3 > $@

$(BUILD)/obj/Vtb_head: $(SOURCES) $(SIM_MODELS) $(BUILD)/crc_cases.svh
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style $(DEFINES) \
		--top-module tb_head -I$(BUILD) --Mdir $(BUILD)/obj \
		$(SIM_MODELS) $(SOURCES)

clean:
	rm -rf $(BUILD)
