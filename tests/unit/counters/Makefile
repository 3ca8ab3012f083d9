# Event counters through the register bank: CNT_REALIGN wrap, the count of a lane reset and the
# count after a core or bank reset whose configuration copy comes late
REPO  := $(abspath ../../..)
BUILD ?= $(REPO)/build/counters
RTL   ?= $(REPO)/rtl
LANES := ../lanes

VERILATOR_FLAGS := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD

BANK_SOURCES := $(RTL)/faenza_pkg.sv $(RTL)/sync_bits.sv $(RTL)/reset_sync.sv $(RTL)/apb_regs.sv \
  $(RTL)/core_regs.sv $(REPO)/tb/apb_master.sv

LANE_SOURCES := $(RTL)/gray_pointer.sv $(RTL)/lane_rx.sv $(RTL)/lane_monitor.sv $(RTL)/deskew_reader.sv \
  $(LANES)/buffer_model.sv $(LANES)/lane_source.sv

.PHONY: all wrap lane_reset late_copy clean

all: wrap lane_reset late_copy

# A run passes only on its own PASS line, so a bench that stops early fails.
wrap:
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module tb_counter_wrap --Mdir $(BUILD)/tb_counter_wrap \
	  $(BANK_SOURCES) tb_counter_wrap.sv
	$(BUILD)/tb_counter_wrap/Vtb_counter_wrap > $(BUILD)/wrap.log 2>&1; \
	  status=$$?; grep -E "ERROR|FAIL|PASS|CNT_REALIGN" $(BUILD)/wrap.log; \
	  [ $$status -eq 0 ] && grep -q "^PASS tb_counter_wrap" $(BUILD)/wrap.log

lane_reset:
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module tb_lane_reset_count --Mdir $(BUILD)/tb_lane_reset_count \
	  $(BANK_SOURCES) $(LANE_SOURCES) tb_lane_reset_count.sv
	$(BUILD)/tb_lane_reset_count/Vtb_lane_reset_count > $(BUILD)/lane_reset.log 2>&1; \
	  status=$$?; grep -E "ERROR|FAIL|PASS|reset held" $(BUILD)/lane_reset.log; \
	  [ $$status -eq 0 ] && grep -q "^PASS tb_lane_reset_count" $(BUILD)/lane_reset.log

late_copy:
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module tb_late_copy_count --Mdir $(BUILD)/tb_late_copy_count \
	  $(BANK_SOURCES) $(LANE_SOURCES) tb_late_copy_count.sv
	$(BUILD)/tb_late_copy_count/Vtb_late_copy_count > $(BUILD)/late_copy.log 2>&1; \
	  status=$$?; grep -E "ERROR|FAIL|PASS|reset alone" $(BUILD)/late_copy.log; \
	  [ $$status -eq 0 ] && grep -q "^PASS tb_late_copy_count" $(BUILD)/late_copy.log

clean:
	rm -rf $(BUILD)/tb_counter_wrap $(BUILD)/tb_lane_reset_count $(BUILD)/tb_late_copy_count $(BUILD)/*.log
