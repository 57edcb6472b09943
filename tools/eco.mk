# SYNTHESIS OF THE PATCHED RTL (FROM RELEASE 1.5)
# The patched top is synthesized as the top of release 1.4 is, and that netlist is the reference of
# the equivalence checks of the changed layout. The sky130 reference is synthesized flat from the
# same copy for the stream comparison.
ECO_SYNTH = $(ECO_DIR)/synth
ECO_IHP_RTL = $(addprefix $(ECO_SRC)/,$(IHP_RTL))
ECO_TOP_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_SKY130_RTL = $(addprefix $(ECO_SRC)/,$(SKY130_RTL) $(filter-out rtl/bbf_lane.sv,$(LANE_RTL)) $(TOP_RTL))

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)/bbf_top/netlist.v $(ECO_SYNTH)/sky130/bbf_top/netlist.v

$(ECO_SYNTH)/bbf_top/inputs.sha256: $(ECO_DIR)/design.json $(IHP_SETUP_DIR)/setup.tcl FORCE
	$(call stamp,$(ECO_IHP_RTL) $(ECO_TOP_RTL) $(ECO_DIR)/design.json constraints/bbf_top.func.sdc tools/synth.tcl $(IHP_SETUP_DIR)/setup.tcl $(LANE_LIBS))

$(ECO_SYNTH)/bbf_top/netlist.v: $(ECO_SYNTH)/bbf_top/inputs.sha256
	$(call synthesize,bbf_top,$(IHP_SETUP_DIR),constraints/bbf_top.func.sdc,blackbox bbf_lane box_libs "$(LANE_LIBS)")

$(ECO_SYNTH)/sky130/bbf_top/inputs.sha256: $(ECO_DIR)/design.json $(SKY130_SETUP_DIR)/setup.tcl FORCE
	$(call stamp,$(ECO_SKY130_RTL) $(ECO_DIR)/design.json tools/synth.tcl $(SKY130_SETUP_DIR)/setup.tcl $(SKY130_SETUP_DIR)/bbf_top.func.sdc)

$(ECO_SYNTH)/sky130/bbf_top/netlist.v: $(ECO_SYNTH)/sky130/bbf_top/inputs.sha256
	$(call synthesize,bbf_top,$(SKY130_SETUP_DIR),$(SKY130_SETUP_DIR)/bbf_top.func.sdc)

# LAYOUT OF THE CHANGED TOP
# The changed top is laid out from its synthesized netlist with the strip's floorplan, pins, hooks
# and settings, under its own name (flow/bbf_top_eco2/config.mk), as any level is. The script that
# made release 1.5 as a change of release 1.4's routed top (flow/bbf_top_eco2/eco.tcl with
# tools/eco_route.tcl) is not part of the build.
ECO_LEVEL = bbf_top_eco2
ECO_RESULTS = $(call flow_results,$(ECO_LEVEL))
ECO_NETLIST = $(PROJECT_ROOT)/$(ECO_SYNTH)/bbf_top/netlist.v

$(ECO_NETLIST): $(ECO_SYNTH)/bbf_top/netlist.v ;

$(eval $(call level_stages,$(ECO_LEVEL),$(ECO_NETLIST),$(TOP_SDC),$(TOP_FLOORPLAN_HOOKS),$(TOP_PLACE_HOOKS)))
$(eval $(call level_check,$(ECO_LEVEL),eco2,bbf_top))

$(call flow_stamps,$(ECO_LEVEL))/1_synth.sha256: $(LANE_VIEWS)/bbf_lane.lef $(PROJECT_ROOT)/flow/bbf_top/config.mk \
  $(PROJECT_ROOT)/flow/bbf_top/after_place.mk $(addprefix $(LANE_VIEWS)/,$(foreach corner,$(LANE_CORNERS),bbf_lane_$(corner).lib)) \
  $(LANE_BUDGET_FILES)

$(eval $(call level_closing,$(ECO_LEVEL),$(ECO_NETLIST),$(TOP_SDC),$(TOP_CTS_HOOKS),$(TOP_GRT_HOOKS),$(call flow_work,bbf_lane)/final.gds))

# The changed top repairs the setup misses of its routed database (SETUP_ECO_MARGIN in its settings).
$(call flow_stamps,$(ECO_LEVEL))/5_route.sha256: $(PROJECT_ROOT)/flow/common/setup_eco.tcl $(PROJECT_ROOT)/tools/eco_route.tcl

# The views of the changed top keep the top's name and settings.
$(eval $(call level_views,$(ECO_LEVEL),bbf_top))

.PHONY: eco-views eco-place eco-def eco-cts eco-grt eco-route eco-final eco-gds eco-figures eco-picture eco-timing eco-reports eco-layout
eco-place: $(ECO_RESULTS)/3_place.odb
eco-def: $(ECO_RESULTS)/2_floorplan.def $(ECO_RESULTS)/3_place.def
eco-timing: $(ECO_RESULTS)/3_place_timing.rpt
eco-cts: $(ECO_RESULTS)/4_cts.odb
eco-grt: $(ECO_RESULTS)/5_1_grt.odb
eco-route: $(ECO_RESULTS)/5_route.odb
eco-final: $(ECO_RESULTS)/6_final.odb
eco-gds: $(call flow_work,$(ECO_LEVEL))/final.gds $(call flow_work,$(ECO_LEVEL))/final.def
eco-picture: $(ECO_RESULTS)/3_place.png $(ECO_RESULTS)/6_final.png
eco-figures: $(foreach stage,$(TOP_STAGES),$(ECO_RESULTS)/$(stage)_slow.rpt $(ECO_RESULTS)/$(stage)_fast.rpt) \
  $(ECO_RESULTS)/4_cts_clock.rpt $(ECO_RESULTS)/6_final_clock.rpt
# The final reports at both corners, which also leave the corner copies of the extraction that the
# flat timing check reads.
eco-reports: $(ECO_RESULTS)/6_final_slow.rpt $(ECO_RESULTS)/6_final_fast.rpt
eco-views: $(addprefix $(call flow_work,$(ECO_LEVEL))/views/,bbf_top.lef bbf_top.v bbf_top.sdc \
  $(foreach corner,$(VIEW_CORNERS_LIST),bbf_top_$(corner).lib bbf_top_$(corner).spef))
eco-layout: eco-src eco2-check eco-timing eco-gds eco-views eco-figures eco-picture
