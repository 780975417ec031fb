# Table path unit test (lookup crossbar, bank channels, table SRAMs)

RTL_DIR := ../../../rtl
BUILD_DIR ?= ../../../build/tests/unit/table
THREADS ?= 4

SOURCES := \
	$(RTL_DIR)/cde_pkg.sv \
	$(RTL_DIR)/cde_clock_gate.sv \
	$(RTL_DIR)/cde_sram_2048x39.sv \
	$(RTL_DIR)/cde_table_bank.sv \
	$(RTL_DIR)/cde_lookup_xbar.sv \
	fakeram7_2048x39.sv \
	ICGx1_ASAP7_75t_R.sv \
	table_tb.sv

.PHONY: run clean

run: $(BUILD_DIR)/Vtable_tb
	$(BUILD_DIR)/Vtable_tb | tee $(BUILD_DIR)/table.log
	grep -q '^BENCH PASS' $(BUILD_DIR)/table.log

$(BUILD_DIR)/Vtable_tb: $(SOURCES)
	mkdir -p $(BUILD_DIR)
	verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal --top-module table_tb \
		-Mdir $(BUILD_DIR) -o Vtable_tb $(SOURCES)

clean:
	rm -rf $(BUILD_DIR)
