# carrier_pipe unit bench
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/carrier_pipe
VECTORS := $(ROOT)/tests/cases/unit/carrier_pipe
SOURCES := $(ROOT)/rtl/faenza_pkg.sv $(ROOT)/rtl/sine_table.sv $(ROOT)/rtl/notch.sv $(ROOT)/rtl/carrier_pipe.sv carrier_pipe_tb.sv

.PHONY: all run vectors clean

all: run

vectors:
	python3 generate_vectors.py --out $(VECTORS)

$(BUILD)/Vcarrier_pipe_tb: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module carrier_pipe_tb --Mdir $(BUILD) -o Vcarrier_pipe_tb $(SOURCES)

run: $(BUILD)/Vcarrier_pipe_tb
	$(BUILD)/Vcarrier_pipe_tb +vectors=$(VECTORS)

clean:
	rm -rf $(BUILD)
