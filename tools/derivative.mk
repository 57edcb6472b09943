# RELEASE 1.6: TWO-ROW DERIVATIVE
# The two-plane chip's top, bbf_top_2x2, lays out the delivered top's patched netlist (eco-synth) in
# two rows of two lanes. Its stages, reports, check and views are those of any level; it reads the
# lane's views and GDS as the strip does.
D2_LEVEL = bbf_top_2x2
D2_RESULTS = $(call flow_results,$(D2_LEVEL))
D2_NETLIST = $(ECO_NETLIST)
D2_FLOORPLAN_HOOKS = $(addprefix $(PROJECT_ROOT)/flow/$(D2_LEVEL)/,outline.tcl macros.tcl pdn.tcl)
D2_PLACE_HOOKS = $(PROJECT_ROOT)/flow/common/fixed_pins.tcl $(PROJECT_ROOT)/tests/footprint/$(D2_LEVEL).pins.tsv

$(eval $(call level_stages,$(D2_LEVEL),$(D2_NETLIST),$(TOP_SDC),$(D2_FLOORPLAN_HOOKS),$(D2_PLACE_HOOKS)))
$(eval $(call level_check,$(D2_LEVEL),top-2x2))

$(call flow_stamps,$(D2_LEVEL))/1_synth.sha256: $(LANE_VIEWS)/bbf_lane.lef $(PROJECT_ROOT)/flow/bbf_top/after_place.mk \
  $(addprefix $(LANE_VIEWS)/,$(foreach corner,$(LANE_CORNERS),bbf_lane_$(corner).lib)) $(LANE_BUDGET_FILES)

D2_GRT_HOOKS = $(PROJECT_ROOT)/flow/bbf_top/lane_diodes.tcl \
  $(addprefix $(PROJECT_ROOT)/flow/common/,route_layers.tcl antennas.tcl)
$(eval $(call level_closing,$(D2_LEVEL),$(D2_NETLIST),$(TOP_SDC),$(TOP_CTS_HOOKS),$(D2_GRT_HOOKS),$(call flow_work,bbf_lane)/final.gds))
$(eval $(call level_views,$(D2_LEVEL),bbf_top))

D2_STAGES = 3_place 4_cts 5_1_grt 5_route 6_final

.PHONY: top-2x2-synth top-2x2-floorplan top-2x2-place top-2x2-def top-2x2-picture top-2x2-timing top-2x2-cts
.PHONY: top-2x2-grt top-2x2-route top-2x2-final top-2x2-gds top-2x2-views top-2x2-figures layout-top-2x2
top-2x2-synth: $(D2_RESULTS)/1_synth.odb
top-2x2-floorplan: $(D2_RESULTS)/2_floorplan.odb
top-2x2-place: $(D2_RESULTS)/3_place.odb
top-2x2-def: $(D2_RESULTS)/2_floorplan.def $(D2_RESULTS)/3_place.def
top-2x2-picture: $(D2_RESULTS)/3_place.png $(D2_RESULTS)/6_final.png
top-2x2-timing: $(D2_RESULTS)/3_place_timing.rpt
top-2x2-cts: $(D2_RESULTS)/4_cts.odb
top-2x2-grt: $(D2_RESULTS)/5_1_grt.odb
top-2x2-route: $(D2_RESULTS)/5_route.odb
top-2x2-final: $(D2_RESULTS)/6_final.odb
top-2x2-gds: $(call flow_work,$(D2_LEVEL))/final.gds $(call flow_work,$(D2_LEVEL))/final.def
top-2x2-figures: $(foreach stage,$(D2_STAGES),$(D2_RESULTS)/$(stage)_slow.rpt $(D2_RESULTS)/$(stage)_fast.rpt) \
  $(D2_RESULTS)/4_cts_clock.rpt $(D2_RESULTS)/6_final_clock.rpt
top-2x2-views: $(addprefix $(call flow_work,$(D2_LEVEL))/views/,bbf_top.lef bbf_top.v bbf_top.sdc \
  $(foreach corner,$(VIEW_CORNERS_LIST),bbf_top_$(corner).lib bbf_top_$(corner).spef))
layout-top-2x2: eco-src top-2x2-check top-2x2-timing top-2x2-gds top-2x2-views top-2x2-figures top-2x2-picture

# The derivative repairs the hold misses of its routed database (HOLD_ECO_CELLS in its settings).
$(call flow_stamps,$(D2_LEVEL))/5_route.sha256: $(PROJECT_ROOT)/flow/common/hold_eco.tcl $(PROJECT_ROOT)/tools/eco_route.tcl
