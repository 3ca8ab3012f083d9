# Unit testbenches of the scheduler and the register bank
REPO  := $(abspath ../../..)
BUILD ?= $(REPO)/build/control
RTL   := $(REPO)/rtl

VERILATOR_FLAGS := --binary --timing -j 4 --timescale 1ns/1ps -Wno-ZERODLY

BENCH_MODELS := control_tb_pkg.sv track_memory_model.sv pipe_model.sv

.PHONY: all lint scheduler control clean

all: lint scheduler control

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module scheduler \
	  $(RTL)/faenza_pkg.sv $(RTL)/scheduler.sv
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module apb_regs \
	  $(RTL)/faenza_pkg.sv $(RTL)/sync_bits.sv $(RTL)/apb_regs.sv
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module core_regs \
	  $(RTL)/faenza_pkg.sv $(RTL)/sync_bits.sv $(RTL)/core_regs.sv

scheduler:
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module tb_scheduler --Mdir $(BUILD)/tb_scheduler \
	  $(RTL)/faenza_pkg.sv $(RTL)/scheduler.sv $(BENCH_MODELS) tb_scheduler.sv
	$(BUILD)/tb_scheduler/Vtb_scheduler

control:
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module tb_control --Mdir $(BUILD)/tb_control \
	  $(RTL)/faenza_pkg.sv $(RTL)/sync_bits.sv $(RTL)/reset_sync.sv $(RTL)/apb_regs.sv \
	  $(RTL)/core_regs.sv $(RTL)/scheduler.sv $(BENCH_MODELS) tb_control.sv
	$(BUILD)/tb_control/Vtb_control

clean:
	rm -rf $(BUILD)/tb_scheduler $(BUILD)/tb_control
