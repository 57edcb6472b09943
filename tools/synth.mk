BUILD ?= build
SYNTH_THREADS ?= 8
SYNTH_DIR = $(BUILD)/synth

# Slow Liberty of the hardened lane, once the flow has written it. Without it the lane is a
# black box whose pins synthesis times by its own guesses.
LANE_LIBS ?= $(wildcard $(BUILD)/flow/bbf_lane/views/bbf_lane_slow.lib)

IHP_SETUP_DIR = $(BUILD)/setup/ihp
SKY130_SETUP_DIR = $(BUILD)/setup/sky130

LANE_RTL = $(addprefix rtl/,bbf_recip.sv bbf_gain_pipe.sv bbf_state_path.sv bbf_lane_ctrl.sv bbf_lane.sv)
TOP_RTL = $(addprefix rtl/,bbf_sample_fifo.sv bbf_kick_fifo.sv bbf_distributor.sv bbf_kick_merge.sv \
	bbf_capture.sv bbf_reg_port.sv bbf_regs.sv bbf_lane.sv bbf_top.sv)
IHP_RTL = rtl/bbf_pkg.sv $(sort $(wildcard rtl/ihp/*.sv))
SKY130_RTL = rtl/bbf_pkg.sv $(sort $(wildcard rtl/sky130/*.sv))

.PHONY: setup synth-lane synth-top synth-sky130 FORCE

setup: $(IHP_SETUP_DIR)/setup.tcl $(SKY130_SETUP_DIR)/setup.tcl
synth-lane: $(SYNTH_DIR)/bbf_lane/netlist.v
synth-top: $(SYNTH_DIR)/bbf_top/netlist.v
synth-sky130: $(SYNTH_DIR)/sky130/bbf_lane/netlist.v $(SYNTH_DIR)/sky130/bbf_top/netlist.v

# CONTENT STAMPS
# A stamp is rewritten only when the content of its inputs changes, so that edits rebuild and
# touched files do not. Argument 1 is the input list; a file list for synthesis goes beside it.
define stamp
	@mkdir -p $(@D)
	@printf '%s\n' $(filter %.sv,$(1)) > $(@D)/files.txt
	@sha256sum $(1) $(@D)/files.txt > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# Run synthesis. Arguments: top, setup folder, constraints, extra words for the script.
define synthesize
	gatesyn tools/synth.tcl top $(1) setup $(2)/setup.tcl sdc $(3) files $(@D)/files.txt \
		out $(@D) threads $(SYNTH_THREADS) $(4) > $(@D)/synth.log 2>&1 \
		|| { tail -n 20 $(@D)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(@D)/synth.log
endef

# KIT SETUP
$(IHP_SETUP_DIR)/inputs.sha256: FORCE
	$(call stamp,setup/make_ihp_setup.py)

$(IHP_SETUP_DIR)/setup.tcl $(IHP_SETUP_DIR)/setup.mk &: $(IHP_SETUP_DIR)/inputs.sha256
	python3 setup/make_ihp_setup.py --out $(IHP_SETUP_DIR) > $(IHP_SETUP_DIR)/cells.txt

$(SKY130_SETUP_DIR)/inputs.sha256: FORCE
	$(call stamp,setup/make_sky130_setup.py setup/make_ihp_setup.py constraints/bbf_lane.func.sdc constraints/bbf_top.func.sdc)

$(SKY130_SETUP_DIR)/setup.tcl: $(SKY130_SETUP_DIR)/inputs.sha256
	python3 setup/make_sky130_setup.py --out $(SKY130_SETUP_DIR) \
		--sdc constraints/bbf_lane.func.sdc constraints/bbf_top.func.sdc > $(SKY130_SETUP_DIR)/cells.txt

# IHP LANE
$(SYNTH_DIR)/bbf_lane/inputs.sha256: $(IHP_SETUP_DIR)/setup.tcl FORCE
	$(call stamp,$(IHP_RTL) $(LANE_RTL) design.json constraints/bbf_lane.func.sdc tools/synth.tcl $<)

$(SYNTH_DIR)/bbf_lane/netlist.v: $(SYNTH_DIR)/bbf_lane/inputs.sha256
	$(call synthesize,bbf_lane,$(IHP_SETUP_DIR),constraints/bbf_lane.func.sdc)

# IHP TOP
# The lane is a hardened block here, so its RTL gives only its ports.
$(SYNTH_DIR)/bbf_top/inputs.sha256: $(IHP_SETUP_DIR)/setup.tcl FORCE
	$(call stamp,$(IHP_RTL) $(TOP_RTL) design.json constraints/bbf_top.func.sdc tools/synth.tcl $< $(LANE_LIBS))

$(SYNTH_DIR)/bbf_top/netlist.v: $(SYNTH_DIR)/bbf_top/inputs.sha256
	$(call synthesize,bbf_top,$(IHP_SETUP_DIR),constraints/bbf_top.func.sdc,blackbox bbf_lane box_libs "$(LANE_LIBS)")

# REFERENCE KIT
# The reference top is flat, with all four lanes, for the stream comparison against the RTL.
$(SYNTH_DIR)/sky130/bbf_lane/inputs.sha256: $(SKY130_SETUP_DIR)/setup.tcl FORCE
	$(call stamp,$(SKY130_RTL) $(LANE_RTL) design.json tools/synth.tcl $< $(SKY130_SETUP_DIR)/bbf_lane.func.sdc)

$(SYNTH_DIR)/sky130/bbf_lane/netlist.v: $(SYNTH_DIR)/sky130/bbf_lane/inputs.sha256
	$(call synthesize,bbf_lane,$(SKY130_SETUP_DIR),$(SKY130_SETUP_DIR)/bbf_lane.func.sdc)

$(SYNTH_DIR)/sky130/bbf_top/inputs.sha256: $(SKY130_SETUP_DIR)/setup.tcl FORCE
	$(call stamp,$(SKY130_RTL) $(filter-out rtl/bbf_lane.sv,$(LANE_RTL)) $(TOP_RTL) design.json tools/synth.tcl $< $(SKY130_SETUP_DIR)/bbf_top.func.sdc)

$(SYNTH_DIR)/sky130/bbf_top/netlist.v: $(SYNTH_DIR)/sky130/bbf_top/inputs.sha256
	$(call synthesize,bbf_top,$(SKY130_SETUP_DIR),$(SKY130_SETUP_DIR)/bbf_top.func.sdc)
