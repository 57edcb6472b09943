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

# METAL-ONLY CHANGE: LAYOUT
# The change is a script on the routed top of release 1.1. It writes the filled database of a level
# of its own, from which the flow's final report and GDS merge run as for any level.
ECO_LEVEL = bbf_top_eco1
ECO_RESULTS = $(call flow_results,$(ECO_LEVEL))
ECO_START = $(call flow_results,bbf_top)

.PHONY: eco-layout
eco-layout: $(call flow_work,$(ECO_LEVEL))/final.def $(call flow_work,$(ECO_LEVEL))/final.gds

$(call flow_stamps,$(ECO_LEVEL))/eco.sha256: $(PROJECT_ROOT)/flow/$(ECO_LEVEL)/eco.tcl $(PROJECT_ROOT)/tools/eco_route.tcl $(PROJECT_ROOT)/flow/$(ECO_LEVEL)/config.mk \
    $(call level_settings,bbf_top) $(call flow_stamps,bbf_top)/6_final.sha256 FORCE
	$(layout_stamp)

$(ECO_RESULTS)/6_1_fill.odb: $(call flow_stamps,$(ECO_LEVEL))/eco.sha256 | $(ECO_START)/6_final.odb
	mkdir -p $(@D) $(call flow_work,$(ECO_LEVEL))/reports/ihp-sg13g2/$(ECO_LEVEL)/base $(call flow_work,$(ECO_LEVEL))/logs/ihp-sg13g2/$(ECO_LEVEL)/base
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	START_DB=$(ECO_START)/6_final.odb OUT_DB=$@.new SDC_FILE=$(ECO_START)/6_final.sdc $(call corner_env,bbf_top,slow) \
	  REPORTS_DIR=$(call flow_work,$(ECO_LEVEL))/reports/ihp-sg13g2/$(ECO_LEVEL)/base \
	  LIB_FILES="$$($(call flow_run,bbf_top) LANE_TIMING=own -s print-SLOW_LIB_FILES | $(flow_value))" \
	  ROUTING_LAYER_CUTS="$$($(call flow_run,bbf_top) -s print-ROUTING_LAYER_CUTS | $(flow_value))" \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 ECO_MAX_ROUTING_LAYER=Metal4 \
	  ECO_ROUTE_TCL=$(PROJECT_ROOT)/tools/eco_route.tcl \
	  $(layout_run) $(PROJECT_ROOT)/flow/$(ECO_LEVEL)/eco.tcl \
	  > $(call flow_work,$(ECO_LEVEL))/logs/ihp-sg13g2/$(ECO_LEVEL)/base/6_0_eco.log 2>&1
	mv $@.new $@

$(call flow_stamps,$(ECO_LEVEL))/6_final.sha256: $(call flow_stamps,$(ECO_LEVEL))/eco.sha256 FORCE
	$(layout_stamp)

$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def &: $(call flow_stamps,$(ECO_LEVEL))/6_final.sha256 | $(ECO_RESULTS)/6_1_fill.odb
	$(call flow_run,$(ECO_LEVEL),$(ECO_SYNTH)/bbf_top/netlist.v,$(TOP_SDC)) do-6_final.sdc do-6_report

$(ECO_RESULTS)/6_final.gds: $(call flow_stamps,$(ECO_LEVEL))/6_final.sha256 | $(ECO_RESULTS)/6_final.def
	$(call flow_run,$(ECO_LEVEL),$(ECO_SYNTH)/bbf_top/netlist.v,$(TOP_SDC)) do-gds

$(call flow_work,$(ECO_LEVEL))/final.gds: $(call flow_stamps,$(ECO_LEVEL))/6_final.sha256 $(call flow_stamps,bbf_top)/pin_shapes.sha256 \
    | $(ECO_RESULTS)/6_final.gds
	$(PYTHON) $(PROJECT_ROOT)/flow/common/pin_shapes.py $(ECO_RESULTS)/6_final.gds $@

$(call flow_work,$(ECO_LEVEL))/final.def: $(call flow_stamps,$(ECO_LEVEL))/6_final.sha256 | $(ECO_RESULTS)/6_final.def
	cp $(ECO_RESULTS)/6_final.def $@

# The views of the changed top are made from its final database as the top's are, and keep the
# top's name and settings.
$(eval $(call level_views,$(ECO_LEVEL),bbf_top))

# METAL-ONLY CHANGE: PICTURE AND TIMING OF THE CHANGED NETS
# The timing of the changed nets is read on the sign-off's parasitics and constraints of the changed
# top, in both modes at both corners. The layout's own extraction is read in a second pass for the
# clock arrivals at the capture SRAMs. The target fails on a negative slack through a changed net.
ECO_REPORTS = $(call flow_work,$(ECO_LEVEL))/reports/ihp-sg13g2/$(ECO_LEVEL)/base
ECO_SIGNOFF = $(SIGNOFF_DIR)/bbf_top_eco1
ECO_TIMING_DIR = $(ECO_DIR)/timing
eco_scale = $(if $(filter slow,$(1)),1.12,0.88)

.PHONY: eco-picture eco-timing
eco-picture: $(call flow_work,$(ECO_LEVEL))/final.def
	$(PYTHON) scripts/eco_picture.py --def $< --nets-file $(ECO_REPORTS)/eco_nets.txt --output $(ECO_DIR)/changed_top.png \
	  --lef $$($(call flow_run,bbf_top) -s print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | $(flow_value))

# Arguments: mode, corner.
define eco_timing_run
	LIBERTY="$(CELL_LIB_DIR)/sg13g2_stdcell_$(call corner_name,$(2)).lib \
	  $(SRAM_LIB_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist_$(call sram_corner,$(2)).lib $(call flow_work,bbf_lane)/views/bbf_lane_$(2).lib" \
	  NETLIST=$(ECO_SIGNOFF)/layout/final.v SPEF=$(ECO_SIGNOFF)/parasitics/$(call corner_name,$(2)).spef \
	  OTHER_SPEF=$(ECO_RESULTS)/6_final.spef OTHER_SCALE=$(call eco_scale,$(2)) \
	  SDC=$(ECO_SIGNOFF)/timing/$(1)/$(call corner_name,$(2))/effective.sdc NETS_FILE=$(ECO_REPORTS)/eco_nets.txt \
	  REPORT=$(ECO_TIMING_DIR)/$(1)_$(2).tsv \
	  $(LAYOUT_EXE) -exit -no_init -threads $(WORST_PATHS_THREADS) scripts/eco_timing.tcl \
	  > $(ECO_TIMING_DIR)/$(1)_$(2).log 2>&1 || { tail -n 5 $(ECO_TIMING_DIR)/$(1)_$(2).log; exit 1; }
	@grep '^eco timing' $(ECO_TIMING_DIR)/$(1)_$(2).log

endef

eco-timing:
	@rm -rf $(ECO_TIMING_DIR) && mkdir -p $(ECO_TIMING_DIR)
	$(foreach mode,func shift,$(foreach corner,slow fast,$(call eco_timing_run,$(mode),$(corner))))
	@if grep -h '^worst' $(ECO_TIMING_DIR)/*.tsv | awk '$$2 < 0 || $$3 < 0 {bad = 1} END {exit !bad}'; then \
	  echo "ECO TIMING FAIL"; exit 1; else echo "ECO TIMING PASS"; fi

# The layout's own timing reports of the changed top at both corners, which also leave the corner
# copies of its extraction that the flat timing check reads, as for release 1.1.
define eco_report
$(ECO_RESULTS)/6_final_$(1).rpt: $(call flow_stamps,$(ECO_LEVEL))/6_final.sha256 $(call flow_stamps,bbf_top)/timing.sha256 \
    | $(ECO_RESULTS)/6_final.odb
	DB_FILE=$(ECO_RESULTS)/6_final.odb SDC_FILE=$(ECO_RESULTS)/6_final.sdc REPORT_FILE=$$@ $(call corner_env,$(ECO_LEVEL),$(1)) \
	  RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	  LIB_FILES="$$$$($(call flow_run,$(ECO_LEVEL)) LANE_TIMING=own -s print-$(2)_LIB_FILES | $(flow_value))" \
	  $(layout_run) $(PROJECT_ROOT)/flow/common/report_timing.tcl > $$(@:.rpt=.log) 2>&1

endef
$(eval $(call eco_report,slow,SLOW))
$(eval $(call eco_report,fast,FAST))

.PHONY: eco-reports
eco-reports: $(ECO_RESULTS)/6_final_slow.rpt $(ECO_RESULTS)/6_final_fast.rpt
