# Stream merge unit test: make run, or make run RTL_DIR=a copy of rtl/

RTL_DIR ?= ../../../rtl
BUILD_DIR ?= ../../../build/tests/unit/stream_merge
THREADS ?= 4

SOURCES := \
	$(RTL_DIR)/cde_clock_gate.sv \
	$(RTL_DIR)/cde_stream_stage.sv \
	$(RTL_DIR)/cde_stream_merge.sv \
	../table/ICGx1_ASAP7_75t_R.sv \
	stream_merge_tb.sv

.PHONY: run clean

run: $(BUILD_DIR)/Vstream_merge_tb
	$(BUILD_DIR)/Vstream_merge_tb | tee $(BUILD_DIR)/stream_merge.log
	grep -q '^BENCH PASS' $(BUILD_DIR)/stream_merge.log

$(BUILD_DIR)/Vstream_merge_tb: $(SOURCES)
	mkdir -p $(BUILD_DIR)
	verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal --top-module stream_merge_tb \
		-Mdir $(BUILD_DIR) -o Vstream_merge_tb $(SOURCES)

clean:
	rm -rf $(BUILD_DIR)
