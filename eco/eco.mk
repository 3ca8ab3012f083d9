# ECO 2 (release 2.1) on release 2.0: included by the Makefile and run by make at commit 7dd882b.
# ECO 2 on release 2.0: the patched copy, its synthesis, and the metal-only stages on the routed,
# filled database
#
#   build/eco/src           rtl/ and tb/ with eco/eco2.patch (eco/prepare.sh), build/eco/design.json
#   build/eco/synth         the copy synthesized with the frozen settings (flow/config.mk): the
#                           reference netlist of the equivalence check
#   build/eco/flow          7_1_eco_repaired (eco/edit.py: spare cells rewired on release 2.0's
#                           6_final.odb), 7_1_eco (flow/eco_route.tcl: the changed nets routed again),
#                           7_2_eco (eco/antenna.tcl: layer jumpers), 7_3_eco_timing.rpt
#                           (eco/timing.tcl), 6_final (eco/finish.tcl: DEF and netlist), then
#                           the GDS and views by the flow's own rules there

ECO_BUILD := $(FAENZA_ROOT)/build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_FLOW := $(ECO_BUILD)/flow
RELEASE_FLOW := $(FAENZA_ROOT)/build/flow
# Pinned, like the flow's: the router's result depends on it.
ECO_CORES := 8

.PHONY: eco_src eco_synth eco eco_handoff

eco_src: $(ECO_BUILD)/design.json
eco_synth: $(ECO_BUILD)/synth/1_synth.v
eco: $(ECO_FLOW)/6_final.odb
eco_handoff: $(ECO_FLOW)/6_final.gds $(ECO_FLOW)/views/faenza_ocr.lef

$(ECO_BUILD)/design.json: $(FAENZA_ROOT)/design.json $(FAENZA_ROOT)/eco/eco2.patch $(FAENZA_ROOT)/eco/prepare.sh \
    $(wildcard $(FAENZA_ROOT)/rtl/*.sv) $(wildcard $(FAENZA_ROOT)/tb/*.sv)
	cd $(FAENZA_ROOT) && bash eco/prepare.sh

# The frozen synthesis settings on the copy's sources, in a work folder of its own
ECO_VERILOG = $(ECO_SRC)/rtl/faenza_pkg.sv \
  $(patsubst $(FAENZA_ROOT)/rtl/%,$(ECO_SRC)/rtl/%,$(filter-out %/faenza_pkg.sv,$(sort $(wildcard $(FAENZA_ROOT)/rtl/*.sv))))
ECO_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FAENZA_ROOT)/flow/config.mk \
  WORK_HOME=$(ECO_BUILD)/orfs NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(ECO_VERILOG)"

$(ECO_BUILD)/synth/1_synth.v: $(ECO_BUILD)/design.json $(FAENZA_ROOT)/flow/config.mk $(FAENZA_ROOT)/constraints/func.sdc
	mkdir -p $(ECO_BUILD)/synth
	$(ECO_ORFS) clean_synth
	$(ECO_ORFS) synth
	cp $(ECO_BUILD)/orfs/results/ihp-sg13g2/faenza_ocr/base/1_2_yosys.v $@

$(ECO_FLOW)/7_1_eco_repaired.odb: $(RELEASE_FLOW)/6_final.odb $(FAENZA_ROOT)/eco/edit.py $(FAENZA_ROOT)/eco/logic_query.py
	mkdir -p $(ECO_FLOW)
	cd $(FAENZA_ROOT) && FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -python -exit eco/edit.py $(RELEASE_FLOW)/6_final.odb \
	  $@ $(ECO_FLOW)/7_1_eco_nets.txt $(ECO_FLOW)/7_1_eco_edit.txt > $(ECO_FLOW)/7_1_eco_edit.log 2>&1 \
	  || { tail -n 5 $(ECO_FLOW)/7_1_eco_edit.log; exit 1; }

# The flow's post-route routing stage, unchanged, on the ECO's folder: a global route for guides,
# eight passes of the detailed router, which keeps every wire that the database holds. No antenna
# round: it would add diodes.
$(ECO_FLOW)/7_1_eco.odb: $(ECO_FLOW)/7_1_eco_repaired.odb $(FAENZA_ROOT)/flow/eco_route.tcl $(ROUTED)
	cd $(FAENZA_ROOT) && FLOW_BUILD=$(ECO_FLOW) FLOW_HOME=$(FLOW_HOME) ECO_STAGE=7_1_eco ECO_ANTENNA_ROUNDS=0 \
	  $(OPENROAD) -exit -no_init -threads $(ECO_CORES) -log $(ECO_FLOW)/7_1_eco.log flow/eco_route.tcl \
	  > $(ECO_FLOW)/7_1_eco.out 2>&1 || { tail -n 5 $(ECO_FLOW)/7_1_eco.out; exit 1; }

# Antennas: layer jumpers only, in a session of its own (eco/antenna.tcl)
$(ECO_FLOW)/7_2_eco.odb: $(ECO_FLOW)/7_1_eco.odb $(FAENZA_ROOT)/eco/antenna.tcl $(ROUTED)
	cd $(FAENZA_ROOT) && FLOW_BUILD=$(ECO_FLOW) FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit -no_init -threads $(ECO_CORES) -log $(ECO_FLOW)/7_2_eco.log eco/antenna.tcl \
	  > $(ECO_FLOW)/7_2_eco.out 2>&1 || { tail -n 5 $(ECO_FLOW)/7_2_eco.out; exit 1; }

# Both sign-off modes, each in a session of its own
$(ECO_FLOW)/7_3_eco_timing.rpt: $(ECO_FLOW)/7_2_eco.odb $(FAENZA_ROOT)/eco/timing.tcl $(SETUP) $(ROUTED) \
    $(FAENZA_ROOT)/constraints/shift.sdc
	set -e; cd $(FAENZA_ROOT); for mode in func shift; do \
	  FLOW_BUILD=$(ECO_FLOW) FLOW_HOME=$(FLOW_HOME) TIMING_MODE=$$mode \
	    $(OPENROAD) -exit -no_init -threads $(ECO_CORES) -log $(ECO_FLOW)/7_3_eco_timing_$$mode.log eco/timing.tcl \
	    > $(ECO_FLOW)/7_3_eco_timing_$$mode.out 2>&1 || { tail -n 20 $(ECO_FLOW)/7_3_eco_timing_$$mode.out; exit 1; }; \
	done
	cat $(ECO_FLOW)/7_3_eco_timing_func.log $(ECO_FLOW)/7_3_eco_timing_shift.log > $@

$(ECO_FLOW)/6_final.odb: $(ECO_FLOW)/7_2_eco.odb $(ECO_FLOW)/7_3_eco_timing.rpt $(FAENZA_ROOT)/eco/finish.tcl
	cd $(FAENZA_ROOT) && FLOW_BUILD=$(ECO_FLOW) FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit -no_init -threads $(ECO_CORES) -log $(ECO_FLOW)/6_final.log eco/finish.tcl > /dev/null

# GDS and views by the flow's rules, run on the ECO's folder; its 6_final.odb is the ECO's, so
# that make does not rebuild it from the flow's stages there. In that make this rule is left
# out, so that the flow's rules make the files.
ifneq ($(FLOW_BUILD),$(ECO_FLOW))
$(ECO_FLOW)/6_final.gds $(ECO_FLOW)/views/faenza_ocr.lef &: $(ECO_FLOW)/6_final.odb $(FAENZA_ROOT)/flow/views.tcl
	$(MAKE) -C $(FAENZA_ROOT) FLOW_BUILD=$(ECO_FLOW) -o $(ECO_FLOW)/6_final.odb \
	  $(ECO_FLOW)/6_final.gds $(ECO_FLOW)/views/faenza_ocr.lef
endif
