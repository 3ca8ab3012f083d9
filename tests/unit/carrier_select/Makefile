# carrier_select unit bench and model checks
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/carrier_select
VECTORS := $(ROOT)/tests/cases/unit/carrier_select
SOURCES := $(ROOT)/rtl/faenza_pkg.sv $(ROOT)/rtl/reciprocal_table.sv $(ROOT)/rtl/am_detector.sv \
  $(ROOT)/rtl/audio_queue.sv $(ROOT)/rtl/carrier_select.sv carrier_select_tb.sv

.PHONY: all run model vectors clean

all: run model

vectors:
	python3 generate.py --out $(VECTORS)

$(BUILD)/Vcarrier_select_tb: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal --top-module carrier_select_tb --Mdir $(BUILD) -o Vcarrier_select_tb $(SOURCES)

run: $(BUILD)/Vcarrier_select_tb
	$(BUILD)/Vcarrier_select_tb +vectors=$(VECTORS) | tee $(BUILD)/run.log
	grep -q "^BENCH PASS" $(BUILD)/run.log

model:
	python3 model_check.py

clean:
	rm -rf $(BUILD)
