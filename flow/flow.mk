# Synthesis by ORFS, then our own stages through detailed placement

FLOW_HOME ?= /opt/orfs/flow
FAENZA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(FAENZA_ROOT)/build/flow
NUM_CORES ?= 4
OPENROAD ?= openroad

ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FAENZA_ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_BUILD)/orfs NUM_CORES=$(NUM_CORES)
SYNTH_RESULTS = $(FLOW_BUILD)/orfs/results/ihp-sg13g2/faenza_ocr/base

# One OpenROAD session a stage, run from the repository root; the log goes beside the database.
define stage
	cd $(FAENZA_ROOT) && FLOW_BUILD=$(FLOW_BUILD) FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) -log $(@:.odb=.log) flow/$(1).tcl > /dev/null
endef

SETUP = $(FAENZA_ROOT)/flow/setup.tcl $(FAENZA_ROOT)/constraints/flow.sdc $(FAENZA_ROOT)/constraints/func.sdc

SHELL = /bin/bash

.PHONY: synth floorplan place check_flow clean_flow

synth: $(FLOW_BUILD)/1_synth.odb
floorplan: $(FLOW_BUILD)/2_5_pdn.odb
place: $(FLOW_BUILD)/3_3_detail_place.odb

$(FLOW_BUILD)/1_synth.odb: $(wildcard $(FAENZA_ROOT)/rtl/*.sv) $(FAENZA_ROOT)/flow/config.mk $(FAENZA_ROOT)/constraints/func.sdc
	mkdir -p $(FLOW_BUILD)
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(SYNTH_RESULTS)/1_synth.odb $@
	cp $(SYNTH_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/1_synth.v

$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_BUILD)/1_synth.odb $(FAENZA_ROOT)/flow/floorplan.tcl $(SETUP)
	$(call stage,floorplan)

$(FLOW_BUILD)/2_2_macros.odb: $(FLOW_BUILD)/2_1_floorplan.odb $(FAENZA_ROOT)/flow/macros.tcl
	$(call stage,macros)

$(FLOW_BUILD)/2_3_pins.odb: $(FLOW_BUILD)/2_2_macros.odb $(FAENZA_ROOT)/flow/pins.tcl
	$(call stage,pins)

$(FLOW_BUILD)/2_4_scan_swap.odb: $(FLOW_BUILD)/2_3_pins.odb $(FAENZA_ROOT)/flow/scan_swap.tcl
	$(call stage,scan_swap)

$(FLOW_BUILD)/2_5_pdn.odb: $(FLOW_BUILD)/2_4_scan_swap.odb $(FAENZA_ROOT)/flow/pdn.tcl
	$(call stage,pdn)

$(FLOW_BUILD)/3_1_global_place.odb: $(FLOW_BUILD)/2_5_pdn.odb $(FAENZA_ROOT)/flow/global_place.tcl
	$(call stage,global_place)

$(FLOW_BUILD)/3_2_scan_stitch.odb: $(FLOW_BUILD)/3_1_global_place.odb $(FAENZA_ROOT)/flow/scan_stitch.tcl
	$(call stage,scan_stitch)

$(FLOW_BUILD)/3_3_detail_place.odb: $(FLOW_BUILD)/3_2_scan_stitch.odb $(FAENZA_ROOT)/flow/detail_place.tcl
	$(call stage,detail_place)

# Constraints of each sign-off mode on the placed design: no name that matches nothing, no other
# check_setup warning, and no endpoint left untimed in both modes. Then the floorplan and scan check.
check_flow: $(FLOW_BUILD)/3_3_detail_place.odb
	set -e; cd $(FAENZA_ROOT); for mode in func shift; do \
	  CHECK_MODE=$$mode FLOW_BUILD=$(FLOW_BUILD) FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) -exit -no_init -log $(FLOW_BUILD)/check_$$mode.log flow/check_setup.tcl > /dev/null; \
	  if grep '\[WARNING STA-' $(FLOW_BUILD)/check_$$mode.log; then echo "constraint warnings in $$mode"; exit 1; fi; \
	done
	comm -12 <(sort $(FLOW_BUILD)/unconstrained_func.txt) <(sort $(FLOW_BUILD)/unconstrained_shift.txt) \
	  > $(FLOW_BUILD)/unconstrained.txt
	if [ -s $(FLOW_BUILD)/unconstrained.txt ]; then cat $(FLOW_BUILD)/unconstrained.txt; exit 1; fi
	cd $(FAENZA_ROOT) && $(OPENROAD) -python -exit scripts/check_floorplan.py $(FLOW_BUILD)/3_3_detail_place.odb

clean_flow:
	rm -rf $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/*.log $(FLOW_BUILD)/orfs
