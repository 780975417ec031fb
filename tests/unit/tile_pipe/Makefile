# Unit test of the head's tile pipeline (Verilator)

REPO   ?= $(abspath ../../..)
BUILD  ?= $(REPO)/build/unit_tile_pipe
SEED   ?= 1
LANES  ?=
THREADS ?= 4

RTL = cde_compressor.sv cde_skid_buffer.sv cde_read_fifo.sv cde_visibility.sv cde_fetch.sv cde_compose.sv cde_tile_pipe.sv

# LANES=n builds against a copy of the package with PIXEL_LANES = n.
ifeq ($(LANES),)
PACKAGE = $(REPO)/rtl/cde_pkg.sv
else
PACKAGE = $(BUILD)/lanes$(LANES)/cde_pkg.sv
endif

OBJ = $(BUILD)/obj$(LANES)

.PHONY: run clean

run: $(OBJ)/Vtile_pipe_tb
	$(OBJ)/Vtile_pipe_tb +seed=$(SEED)

$(BUILD)/lanes$(LANES)/cde_pkg.sv: $(REPO)/rtl/cde_pkg.sv
	mkdir -p $(dir $@)
	sed 's/PIXEL_LANES = [0-9]*/PIXEL_LANES = $(LANES)/' $< > $@

$(OBJ)/Vtile_pipe_tb: $(PACKAGE) $(addprefix $(REPO)/rtl/,$(RTL)) tile_pipe_tb.sv
	mkdir -p $(OBJ)
	verilator --binary --timing -Wno-fatal -Wno-WIDTH -Wno-UNUSED -j $(THREADS) \
	  --top-module tile_pipe_tb -Mdir $(OBJ) \
	  $(PACKAGE) $(addprefix $(REPO)/rtl/,$(RTL)) tile_pipe_tb.sv

clean:
	rm -rf $(BUILD)
