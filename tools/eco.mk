# METAL-ONLY CHANGE: SYNTHESIS OF THE PATCHED RTL
# The patched top is synthesized as the top of release 1.1 is, and that netlist is the reference of
# the equivalence checks of the changed layout. The sky130 reference is synthesized flat from the
# same copy for the stream comparison.
ECO_SYNTH = $(ECO_DIR)/synth
ECO_IHP_RTL = $(addprefix $(ECO_SRC)/,$(IHP_RTL))
ECO_TOP_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_SKY130_RTL = $(addprefix $(ECO_SRC)/,$(SKY130_RTL) $(filter-out rtl/bbf_lane.sv,$(LANE_RTL)) $(TOP_RTL))

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)/bbf_top/netlist.v $(ECO_SYNTH)/sky130/bbf_top/netlist.v

$(ECO_SYNTH)/bbf_top/inputs.sha256: $(ECO_DIR)/design.json $(IHP_SETUP_DIR)/setup.tcl FORCE
	$(call stamp,$(ECO_IHP_RTL) $(ECO_TOP_RTL) constraints/bbf_top.func.sdc tools/synth.tcl $(IHP_SETUP_DIR)/setup.tcl $(LANE_LIBS))

$(ECO_SYNTH)/bbf_top/netlist.v: $(ECO_SYNTH)/bbf_top/inputs.sha256
	$(call synthesize,bbf_top,$(IHP_SETUP_DIR),constraints/bbf_top.func.sdc,blackbox bbf_lane box_libs "$(LANE_LIBS)")

$(ECO_SYNTH)/sky130/bbf_top/inputs.sha256: $(ECO_DIR)/design.json $(SKY130_SETUP_DIR)/setup.tcl FORCE
	$(call stamp,$(ECO_SKY130_RTL) tools/synth.tcl $(SKY130_SETUP_DIR)/setup.tcl $(SKY130_SETUP_DIR)/bbf_top.func.sdc)

$(ECO_SYNTH)/sky130/bbf_top/netlist.v: $(ECO_SYNTH)/sky130/bbf_top/inputs.sha256
	$(call synthesize,bbf_top,$(SKY130_SETUP_DIR),$(SKY130_SETUP_DIR)/bbf_top.func.sdc)
