# RELEASE 1.5: SYNTHESIS OF THE PATCHED RTL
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

# RELEASE 1.5: LAYOUT
# The change is a script on the routed top of release 1.4 (flow/bbf_top_eco2/eco.tcl). It writes the
# filled database of a level of its own, from which the flow's final report and GDS merge run as for
# any level. It runs on both corners of the flow's repair, with the top's settings.
ECO_LEVEL = bbf_top_eco2
ECO_RESULTS = $(call flow_results,$(ECO_LEVEL))
ECO_REPORTS = $(call flow_work,$(ECO_LEVEL))/reports/ihp-sg13g2/$(ECO_LEVEL)/base
ECO_LOGS = $(call flow_work,$(ECO_LEVEL))/logs/ihp-sg13g2/$(ECO_LEVEL)/base
ECO_START = $(call flow_results,bbf_top)
eco_setting = "$$($(call flow_run,bbf_top) LANE_TIMING=own -s print-$(1) | $(flow_value) | xargs)"

.PHONY: eco-layout
eco-layout: $(call flow_work,$(ECO_LEVEL))/final.def $(call flow_work,$(ECO_LEVEL))/final.gds

$(call flow_stamps,$(ECO_LEVEL))/eco.sha256: $(PROJECT_ROOT)/flow/$(ECO_LEVEL)/eco.tcl $(PROJECT_ROOT)/tools/eco_route.tcl \
    $(PROJECT_ROOT)/flow/$(ECO_LEVEL)/config.mk $(PROJECT_ROOT)/flow/common/corner_rc.tcl $(PROJECT_ROOT)/flow/common/route_layers.tcl \
    $(call level_settings,bbf_top) $(call flow_stamps,bbf_top)/6_final.sha256 FORCE
	$(layout_stamp)

$(ECO_RESULTS)/6_1_fill.odb: $(call flow_stamps,$(ECO_LEVEL))/eco.sha256 | $(ECO_START)/6_final.odb
	mkdir -p $(@D) $(ECO_REPORTS) $(ECO_LOGS)
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	START_DB=$(ECO_START)/6_final.odb OUT_DB=$@.new SDC_FILE=$(ECO_START)/6_final.sdc REPORTS_DIR=$(ECO_REPORTS) \
	  CORNERS="slow fast" FLOW_COMMON=$(PROJECT_ROOT)/flow/common PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  SLOW_LIB_FILES=$(call eco_setting,SLOW_LIB_FILES) FAST_LIB_FILES=$(call eco_setting,FAST_LIB_FILES) \
	  VIEW_CORNERS=$(call eco_setting,VIEW_CORNERS) WIRE_RESISTANCE=$(call eco_setting,WIRE_RESISTANCE) \
	  EXTRACTION_CAPACITANCE=$(call eco_setting,EXTRACTION_CAPACITANCE) FILL_CELLS=$(call eco_setting,FILL_CELLS) \
	  ROUTING_LAYER_CUTS=$(call eco_setting,ROUTING_LAYER_CUTS) HOLD_SLACK_MARGIN=$(call eco_setting,HOLD_SLACK_MARGIN) \
	  MIN_ROUTING_LAYER=$(call eco_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call eco_setting,MAX_ROUTING_LAYER) \
	  ECO_ROUTE_TCL=$(PROJECT_ROOT)/tools/eco_route.tcl \
	  $(layout_run) $(PROJECT_ROOT)/flow/$(ECO_LEVEL)/eco.tcl > $(ECO_LOGS)/6_0_eco.log 2>&1 \
	  || { tail -n 20 $(ECO_LOGS)/6_0_eco.log; exit 1; }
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

# The layout's own timing reports of the changed top at both corners, which also leave the corner
# copies of its extraction that the flat timing check reads.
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
