# Synthesis by ORFS, then our own stages through detailed placement

FLOW_HOME ?= /opt/orfs/flow
FAENZA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(FAENZA_ROOT)/build/flow
# Thread counts are pinned, since the router's and the placer's results depend on them. Run
# channel_mouths placed, built its trees and routed in detail with eight threads, routed globally
# with four and ran the post-route repair with seven.
override NUM_CORES := 8
OPENROAD ?= openroad

ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FAENZA_ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_BUILD)/orfs NUM_CORES=$(NUM_CORES)
SYNTH_RESULTS = $(FLOW_BUILD)/orfs/results/ihp-sg13g2/faenza_ocr/base

# One OpenROAD session a stage, run from the repository root; the log goes beside the database.
define stage
	cd $(FAENZA_ROOT) && FLOW_BUILD=$(FLOW_BUILD) FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) -log $(@:.odb=.log) flow/$(1).tcl > /dev/null
endef

SETUP = $(FAENZA_ROOT)/flow/setup.tcl $(FAENZA_ROOT)/flow/wire_rc.tcl $(FAENZA_ROOT)/constraints/flow.sdc $(FAENZA_ROOT)/constraints/func.sdc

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

$(FLOW_BUILD)/3_1_global_place.odb: $(FLOW_BUILD)/2_5_pdn.odb $(FAENZA_ROOT)/flow/global_place.tcl $(FAENZA_ROOT)/flow/spares.tcl
	$(call stage,global_place)

$(FLOW_BUILD)/3_2_scan_stitch.odb: $(FLOW_BUILD)/3_1_global_place.odb $(FAENZA_ROOT)/flow/scan_stitch.tcl
	$(call stage,scan_stitch)

$(FLOW_BUILD)/3_3_detail_place.odb: $(FLOW_BUILD)/3_2_scan_stitch.odb $(FAENZA_ROOT)/flow/detail_place.tcl $(FAENZA_ROOT)/flow/ties.tcl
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
	cd $(FAENZA_ROOT) && $(OPENROAD) -python -exit scripts/tie_report.py $(FLOW_BUILD)/3_3_detail_place.odb \
	  --max-ties 2000 --max-fanout 8 --max-distance 70
	cd $(FAENZA_ROOT) && $(OPENROAD) -python -exit scripts/spare_report.py $(FLOW_BUILD)/3_3_detail_place.odb \
	  --max-distance 150 --min-area-pct 2.5 --max-area-pct 3.5

clean_flow:
	rm -rf $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/*.log $(FLOW_BUILD)/orfs

# Clock trees, routing and the hand-off
.PHONY: cts route final views handoff

cts: $(FLOW_BUILD)/4_4_shift_repair.odb
route: $(FLOW_BUILD)/5_8_route_fix.odb
final: $(FLOW_BUILD)/6_final.gds
views: $(FLOW_BUILD)/views/faenza_ocr.lef
handoff: final views

CLOCK_PROCS = $(FAENZA_ROOT)/flow/clock_procs.tcl $(FAENZA_ROOT)/flow/clock_report.tcl

$(FLOW_BUILD)/4_1_cts.odb: $(FLOW_BUILD)/3_3_detail_place.odb $(FAENZA_ROOT)/flow/cts.tcl $(CLOCK_PROCS)
	$(call stage,cts)

$(FLOW_BUILD)/4_2_cts_repair.odb: $(FLOW_BUILD)/4_1_cts.odb $(FAENZA_ROOT)/flow/cts_repair.tcl $(FAENZA_ROOT)/flow/rebuffer_chains.tcl
	$(call stage,cts_repair)

# The same repair in each sign-off mode alone
define mode_stage
	cd $(FAENZA_ROOT) && FLOW_BUILD=$(FLOW_BUILD) FLOW_HOME=$(FLOW_HOME) REPAIR_MODE=$(1) \
	  REPAIR_FROM=$(notdir $(<:.odb=)) REPAIR_TO=$(notdir $(@:.odb=)) \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) -log $(@:.odb=.log) flow/mode_repair.tcl > /dev/null
endef

$(FLOW_BUILD)/4_3_func_repair.odb: $(FLOW_BUILD)/4_2_cts_repair.odb $(FAENZA_ROOT)/flow/mode_repair.tcl $(FAENZA_ROOT)/flow/rebuffer_chains.tcl $(FAENZA_ROOT)/constraints/func.sdc
	$(call mode_stage,func)

$(FLOW_BUILD)/4_4_shift_repair.odb: $(FLOW_BUILD)/4_3_func_repair.odb $(FAENZA_ROOT)/flow/mode_repair.tcl $(FAENZA_ROOT)/flow/rebuffer_chains.tcl $(FAENZA_ROOT)/constraints/shift.sdc
	$(call mode_stage,shift)

$(FLOW_BUILD)/5_1_global_route.odb: private override NUM_CORES = 4
$(FLOW_BUILD)/5_1_global_route.odb: $(FLOW_BUILD)/4_4_shift_repair.odb $(FAENZA_ROOT)/flow/global_route.tcl $(FAENZA_ROOT)/flow/rebuffer_chains.tcl
	$(call stage,global_route)

ROUTED = $(FAENZA_ROOT)/flow/routed.tcl

$(FLOW_BUILD)/5_2_detail_route.odb: $(FLOW_BUILD)/5_1_global_route.odb $(FAENZA_ROOT)/flow/detail_route.tcl $(ROUTED)
	$(call stage,detail_route)

# Extracted parasitics of a routed stage, one SPEF a corner
$(FLOW_BUILD)/%_slow.spef: $(FLOW_BUILD)/%.odb $(FAENZA_ROOT)/flow/extract.tcl $(ROUTED)
	cd $(FAENZA_ROOT) && FLOW_BUILD=$(FLOW_BUILD) FLOW_HOME=$(FLOW_HOME) EXTRACT_STAGE=$* \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) -log $(FLOW_BUILD)/$*_extract.log flow/extract.tcl > /dev/null

# Post-route repair: a repair session (flow/eco.tcl) on the input's extracted parasitics, then a
# routing session (flow/eco_route.tcl). Their console output goes beside the logs, since an
# error shows only there.
ECO_SCRIPTS = $(FAENZA_ROOT)/flow/eco.tcl $(FAENZA_ROOT)/flow/eco_route.tcl $(FAENZA_ROOT)/flow/eco_antenna.tcl \
  $(FAENZA_ROOT)/flow/macro_clocks.tcl $(FAENZA_ROOT)/flow/clock_leaves.tcl $(FAENZA_ROOT)/flow/drive_repair.tcl \
  $(CLOCK_PROCS) $(ROUTED)
define eco_round
	cd $(FAENZA_ROOT) && FLOW_BUILD=$(FLOW_BUILD) FLOW_HOME=$(FLOW_HOME) ECO_INPUT=$(1) ECO_STAGE=$(2) \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) -log $(FLOW_BUILD)/$(2)_repair.log flow/eco.tcl \
	  > $(FLOW_BUILD)/$(2)_repair.out 2>&1
	cd $(FAENZA_ROOT) && FLOW_BUILD=$(FLOW_BUILD) FLOW_HOME=$(FLOW_HOME) ECO_STAGE=$(2) ECO_ANTENNA_ROUNDS=$(3) \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) -log $(FLOW_BUILD)/$(2).log flow/eco_route.tcl \
	  > $(FLOW_BUILD)/$(2).out 2>&1
endef

$(FLOW_BUILD)/5_3_eco.odb: private override NUM_CORES = 7
$(FLOW_BUILD)/5_3_eco.odb: $(FLOW_BUILD)/5_2_detail_route.odb $(FLOW_BUILD)/5_2_detail_route_slow.spef $(ECO_SCRIPTS)
	$(call eco_round,5_2_detail_route,5_3_eco,0)

# A second round on the first round's own route: the first round judges the nets that it changes
# by placement estimates, which fell short of their routed wires.
$(FLOW_BUILD)/5_4_eco.odb: private override NUM_CORES = 7
$(FLOW_BUILD)/5_4_eco.odb: $(FLOW_BUILD)/5_3_eco.odb $(FLOW_BUILD)/5_3_eco_slow.spef $(ECO_SCRIPTS)
	$(call eco_round,5_3_eco,5_4_eco,2)

# The router violations that the second round leaves, rerouted (flow/route_fix.tcl)
$(FLOW_BUILD)/5_5_route_fix.odb: private override NUM_CORES = 4
$(FLOW_BUILD)/5_5_route_fix.odb: $(FLOW_BUILD)/5_4_eco.odb $(FAENZA_ROOT)/flow/route_fix.tcl $(ROUTED)
	cd $(FAENZA_ROOT) && FLOW_BUILD=$(FLOW_BUILD) FLOW_HOME=$(FLOW_HOME) FIX_INPUT=5_4_eco FIX_STAGE=5_5_route_fix \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) -log $(FLOW_BUILD)/5_5_route_fix.log flow/route_fix.tcl \
	  > $(FLOW_BUILD)/5_5_route_fix.out 2>&1

# Clock nets over the fanout limit, split by cloning their buffer (flow/clock_fanout.tcl)
$(FLOW_BUILD)/5_6_clock_fanout.odb: private override NUM_CORES = 4
$(FLOW_BUILD)/5_6_clock_fanout.odb: $(FLOW_BUILD)/5_5_route_fix.odb $(FAENZA_ROOT)/flow/clock_fanout.tcl $(CLOCK_PROCS) $(ROUTED)
	$(call stage,clock_fanout)

# A last setup and hold repair on the routed, split database (flow/eco_size.tcl), then its router
# violations rerouted. On run release the second round's changes left the write data of the track
# memories at -0.364 ns on sign-off's parasitics (weak drivers on long nets), where the round had
# judged +0.03 ns; the flow's own extraction of 5_6 read the same -0.364 ns. On run release2 the
# extraction of 5_6 read -0.022 ns of hold into elastic buffer 1's write data at the fast corner.
$(FLOW_BUILD)/5_7_eco.odb: private override NUM_CORES = 4
$(FLOW_BUILD)/5_7_eco.odb: $(FLOW_BUILD)/5_6_clock_fanout.odb $(FLOW_BUILD)/5_6_clock_fanout_slow.spef \
    $(FAENZA_ROOT)/flow/eco_size.tcl $(ROUTED)
	cd $(FAENZA_ROOT) && FLOW_BUILD=$(FLOW_BUILD) FLOW_HOME=$(FLOW_HOME) SIZE_INPUT=5_6_clock_fanout SIZE_STAGE=5_7_eco \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) -log $(FLOW_BUILD)/5_7_eco.log flow/eco_size.tcl \
	  > $(FLOW_BUILD)/5_7_eco.out 2>&1

$(FLOW_BUILD)/5_8_route_fix.odb: private override NUM_CORES = 4
$(FLOW_BUILD)/5_8_route_fix.odb: $(FLOW_BUILD)/5_7_eco.odb $(FAENZA_ROOT)/flow/route_fix.tcl $(ROUTED)
	cd $(FAENZA_ROOT) && FLOW_BUILD=$(FLOW_BUILD) FLOW_HOME=$(FLOW_HOME) FIX_INPUT=5_7_eco FIX_STAGE=5_8_route_fix \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) -log $(FLOW_BUILD)/5_8_route_fix.log flow/route_fix.tcl \
	  > $(FLOW_BUILD)/5_8_route_fix.out 2>&1

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/5_8_route_fix.odb $(FAENZA_ROOT)/flow/finish.tcl $(FAENZA_ROOT)/flow/grid_spacing.tcl
	$(call stage,finish)

# Slack of each mode on the extracted route, before and after the repair
.PHONY: route_timing
route_timing: $(FLOW_BUILD)/5_2_detail_route_slow.spef $(FLOW_BUILD)/5_3_eco_slow.spef \
    $(FLOW_BUILD)/5_4_eco_slow.spef
	set -e; cd $(FAENZA_ROOT); for stage in 5_2_detail_route 5_3_eco 5_4_eco; do for mode in func shift; do \
	  FLOW_BUILD=$(FLOW_BUILD) FLOW_HOME=$(FLOW_HOME) TIMING_STAGE=$$stage TIMING_MODE=$$mode \
	    $(OPENROAD) -exit -no_init -threads $(NUM_CORES) -log $(FLOW_BUILD)/timing_$${stage}_$$mode.log \
	    flow/timing.tcl > /dev/null; \
	done; done

# GDS
# KLayout finds the technology's LEF files relative to the DEF's folder, so the .lyt is made for
# the build folder. Streamed from elsewhere, the GDS would lose its vias with only a warning.
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
LAYOUT_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
LAYOUT_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
PYTHON_EXE ?= python3

$(FLOW_BUILD)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(LAYOUT_LEFS) --reference-dir $(FLOW_BUILD) --map-files $(PLATFORM_DIR)/sg13g2.map

# The SRAM layouts hold empty placeholder cells of their bit kit. The layer map puts every pin shape
# on its metal's pin datatype (2) as well as on the metal, with its label on datatype 25.
$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/klayout.lyt
	cd $(FLOW_BUILD) && GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  klayout -zz -rd design_name=faenza_ocr -rd in_def=6_final.def -rd in_files="$(LAYOUT_GDS)" \
	    -rd seal_file="" -rd out_file=$@ -rd tech_file=klayout.lyt \
	    -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py > 6_gds.log 2>&1

# Views: each corner in a session of its own, then the shift SDC
VIEW_SESSION = cd $(FAENZA_ROOT) && FLOW_BUILD=$(FLOW_BUILD) FLOW_HOME=$(FLOW_HOME)
VIEW_TOOL = $(OPENROAD) -exit -no_init -threads $(NUM_CORES)

$(FLOW_BUILD)/views/faenza_ocr.lef: $(FLOW_BUILD)/6_final.odb $(FAENZA_ROOT)/flow/views.tcl
	mkdir -p $(FLOW_BUILD)/views
	$(VIEW_SESSION) VIEW_CORNER=slow VIEW_MODE=func $(VIEW_TOOL) -log $(FLOW_BUILD)/views/slow.log flow/views.tcl > /dev/null
	$(VIEW_SESSION) VIEW_CORNER=fast VIEW_MODE=func $(VIEW_TOOL) -log $(FLOW_BUILD)/views/fast.log flow/views.tcl > /dev/null
	$(VIEW_SESSION) VIEW_CORNER=slow VIEW_MODE=shift $(VIEW_TOOL) -log $(FLOW_BUILD)/views/shift.log flow/views.tcl > /dev/null
