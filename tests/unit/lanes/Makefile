# Lane receiver and deskew reader unit testbench (Verilator)

ROOT ?= ../../..
BUILD ?= $(ROOT)/build/lanes
RTL = $(ROOT)/rtl
JOBS ?= 4

SOURCES = $(RTL)/faenza_pkg.sv $(RTL)/sync_bits.sv $(RTL)/reset_sync.sv \
  $(RTL)/gray_pointer.sv $(RTL)/lane_rx.sv $(RTL)/lane_monitor.sv \
  $(RTL)/deskew_reader.sv buffer_model.sv lane_source.sv tb_lanes.sv

TESTS = normal line_error lane_reset core_reset run_drop lane_disable clock_stop clock_stop_twice clock_pause

VERILATOR_FLAGS = --binary --timing -j $(JOBS) --top-module tb_lanes \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-ZERODLY -Wno-TIMESCALEMOD

.PHONY: all lint build $(TESTS) broken clean

all: lint $(TESTS) broken

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module deskew_reader \
	  $(RTL)/faenza_pkg.sv $(RTL)/sync_bits.sv $(RTL)/gray_pointer.sv \
	  $(RTL)/lane_monitor.sv $(RTL)/deskew_reader.sv
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module lane_rx \
	  $(RTL)/faenza_pkg.sv $(RTL)/sync_bits.sv $(RTL)/gray_pointer.sv \
	  $(RTL)/lane_rx.sv

$(BUILD)/good/Vtb_lanes: $(SOURCES)
	mkdir -p $(BUILD)/good
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/good $(SOURCES)

build: $(BUILD)/good/Vtb_lanes

$(TESTS): $(BUILD)/good/Vtb_lanes
	$(BUILD)/good/Vtb_lanes +TEST=$@ > $(BUILD)/$@.log 2>&1; \
	  status=$$?; grep -E "ERROR|^lanes|PASS|FAIL" $(BUILD)/$@.log | head -n 16; exit $$status

# The alignment check must fail when lane 1 starts one frame late.
$(BUILD)/broken/Vtb_lanes: $(SOURCES)
	mkdir -p $(BUILD)/broken
	verilator $(VERILATOR_FLAGS) -DBROKEN_START --Mdir $(BUILD)/broken $(SOURCES)

broken: $(BUILD)/broken/Vtb_lanes
	@if $(BUILD)/broken/Vtb_lanes +TEST=normal > $(BUILD)/broken.log 2>&1; then \
	  echo "FAIL broken start frame was not detected"; exit 1; \
	fi; \
	grep -m 3 "ERROR" $(BUILD)/broken.log; \
	grep -q "lane set holds frame" $(BUILD)/broken.log && echo "PASS broken start frame detected"

clean:
	rm -rf $(BUILD)/good $(BUILD)/broken $(BUILD)/*.log
