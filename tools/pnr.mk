PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
LAYOUT_EXE ?= /usr/local/bin/laypnr
LAYOUT_THREADS ?= 8
VIEWER_EXE ?= openroad
PYTHON ?= python3

LANE_NETLIST ?= $(PROJECT_ROOT)/build/synth/bbf_lane/netlist.v
LANE_SDC ?= $(PROJECT_ROOT)/constraints/bbf_lane.flow.sdc
TOP_NETLIST ?= $(PROJECT_ROOT)/build/synth/bbf_top/netlist.v
TOP_SDC ?= $(PROJECT_ROOT)/constraints/bbf_top.flow.sdc

.DELETE_ON_ERROR:

# OPENROAD-FLOW-SCRIPTS RUN BY LAYPNR
# The stock Makefile runs each stage as do-<stage>, which checks no dependencies. The rules below
# carry them instead, through the content stamps that follow. Arguments: level, netlist, SDC.
flow_work = $(PROJECT_ROOT)/build/flow/$(1)
flow_results = $(call flow_work,$(1))/results/ihp-sg13g2/$(1)/base
flow_run = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk WORK_HOME=$(call flow_work,$(1)) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(LAYOUT_THREADS) \
  SYNTH_NETLIST_FILES=$(2) SDC_FILE=$(3) CONSTRAINTS_SDC=$(3)
flow_value = sed 's/^[^:]*: //' | tr '\n' ' '
layout_run = $(LAYOUT_EXE) -exit -no_init -threads $(LAYOUT_THREADS)

# CONTENT STAMPS
# A stamp holds the checksums of its prerequisites and is rewritten only when they change, so that
# an edit reruns the step behind it and a touched file reruns nothing. A stage's stamp includes the
# stamp of the stage before it. A report, DEF, picture or view depends on the stamp of its stage
# and on the stamp of the script that writes it. Paths are taken from the project root, so that
# the stamps hold in any clone.
# Every stamp has an explicit rule. With a stamp that only a pattern rule named, make reran all but
# the first of the targets sharing it on every run.
flow_stamps = $(call flow_work,$(1))/stamps
define layout_stamp
	@mkdir -p $(@D)
	@cd $(PROJECT_ROOT) && sha256sum $(patsubst $(PROJECT_ROOT)/%,%,$(filter-out FORCE,$^)) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# Every stage sources the corner file that after_place.mk names, so all of a level's settings
# enter its first stage. Argument: level.
level_settings = $(wildcard $(addprefix $(PROJECT_ROOT)/flow/,$(1)/config.mk $(1)/after_place.mk common/after_place.mk))

# The settings that a session of one corner reads (corner_rc.tcl). Arguments: level, corner.
corner_env = CORNER=$(2) FLOW_COMMON=$(PROJECT_ROOT)/flow/common PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
  VIEW_CORNERS="$$$$($(call flow_run,$(1)) LANE_TIMING=own -s print-VIEW_CORNERS | $(flow_value))" \
  WIRE_RESISTANCE="$$$$($(call flow_run,$(1)) LANE_TIMING=own -s print-WIRE_RESISTANCE | $(flow_value))" \
  EXTRACTION_CAPACITANCE="$$$$($(call flow_run,$(1)) LANE_TIMING=own -s print-EXTRACTION_CAPACITANCE | $(flow_value))"

COMMON_FLOORPLAN_HOOKS = $(addprefix $(PROJECT_ROOT)/flow/common/,query.tcl tracks.tcl scan_swap.tcl check_supplies.tcl \
  corner_rc.tcl)
COMMON_PLACE_HOOKS = $(addprefix $(PROJECT_ROOT)/flow/common/,query.tcl scan_stitch.tcl corner_rc.tcl place_repair.tcl \
  spares.tcl)

# STAGES OF ONE LEVEL
# Arguments: level, netlist, SDC, the level's floorplan hooks, its placement hooks.
# The netlist copy keeps the netlist's date, so the copied SDC, which is new, marks the step as done.
define level_stages
$(call flow_stamps,$(1))/1_2_yosys.sha256: $(2) $(3) $(PROJECT_ROOT)/design.json FORCE
	$$(layout_stamp)

$(call flow_results,$(1))/1_2_yosys.sdc: $(call flow_stamps,$(1))/1_2_yosys.sha256
	$(call flow_run,$(1),$(2),$(3)) do-yosys

$(call flow_stamps,$(1))/1_synth.sha256: $(call flow_stamps,$(1))/1_2_yosys.sha256 $(call level_settings,$(1)) FORCE
	$$(layout_stamp)

$(call flow_results,$(1))/1_synth.odb: $(call flow_stamps,$(1))/1_synth.sha256 | $(call flow_results,$(1))/1_2_yosys.sdc
	$(call flow_run,$(1),$(2),$(3)) do-1_synth

$(call flow_stamps,$(1))/2_floorplan.sha256: $(call flow_stamps,$(1))/1_synth.sha256 $(COMMON_FLOORPLAN_HOOKS) $(4) FORCE
	$$(layout_stamp)

$(call flow_results,$(1))/2_floorplan.odb: $(call flow_stamps,$(1))/2_floorplan.sha256 | $(call flow_results,$(1))/1_synth.odb
	$(call flow_run,$(1),$(2),$(3)) do-floorplan

$(call flow_stamps,$(1))/3_place.sha256: $(call flow_stamps,$(1))/2_floorplan.sha256 $(COMMON_PLACE_HOOKS) $(5) FORCE
	$$(layout_stamp)

$(call flow_results,$(1))/3_place.odb: $(call flow_stamps,$(1))/3_place.sha256 | $(call flow_results,$(1))/2_floorplan.odb
	$(call flow_run,$(1),$(2),$(3)) do-place

$(call flow_stamps,$(1))/write_def.sha256: $(PROJECT_ROOT)/flow/common/write_def.tcl FORCE
	$$(layout_stamp)

$(call flow_results,$(1))/%.def: $(call flow_stamps,$(1))/%.sha256 $(call flow_stamps,$(1))/write_def.sha256 \
    | $(call flow_results,$(1))/%.odb
	DB_FILE=$(call flow_results,$(1))/$$*.odb DEF_FILE=$$@ $(layout_run) $(PROJECT_ROOT)/flow/common/write_def.tcl

$(call flow_stamps,$(1))/picture.sha256: $(PROJECT_ROOT)/flow/common/picture.tcl $(PROJECT_ROOT)/flow/common/write_def.tcl FORCE
	$$(layout_stamp)

$(call flow_results,$(1))/3_place.png: $(call flow_stamps,$(1))/3_place.sha256 $(call flow_stamps,$(1))/picture.sha256 \
    | $(call flow_results,$(1))/3_place.def
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(call flow_results,$(1))/3_place.def IMAGE_FILE=$$@ \
	  LEF_FILES="$$$$($(call flow_run,$(1)) LANE_TIMING=own -s print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | $(flow_value))" \
	  $(VIEWER_EXE) -exit -no_init $(PROJECT_ROOT)/flow/common/picture.tcl

$(call flow_stamps,$(1))/timing.sha256: $(PROJECT_ROOT)/flow/common/report_timing.tcl $(PROJECT_ROOT)/flow/common/corner_rc.tcl FORCE
	$$(layout_stamp)

$(call flow_results,$(1))/3_place_timing.rpt: $(call flow_stamps,$(1))/3_place.sha256 $(call flow_stamps,$(1))/timing.sha256 \
    | $(call flow_results,$(1))/3_place.odb
	DB_FILE=$(call flow_results,$(1))/3_place.odb SDC_FILE=$(call flow_results,$(1))/3_place.sdc REPORT_FILE=$$@ $(call corner_env,$(1),slow) \
	  LIB_FILES="$$$$($(call flow_run,$(1)) LANE_TIMING=own -s print-SLOW_LIB_FILES | $(flow_value))" \
	  $(layout_run) $(PROJECT_ROOT)/flow/common/report_timing.tcl
endef

# FLOORPLAN AND SCAN CHECK
# Arguments: level, target prefix, and the level whose floorplan settings and locked limits apply
# where it has none of its own.
define level_check
.PHONY: $(2)-check
$(2)-check: $(call flow_results,$(1))/2_floorplan.def $(call flow_results,$(1))/3_place.def
	$(PYTHON) $(PROJECT_ROOT)/scripts/check_floorplan.py --config $(PROJECT_ROOT)/flow/$(or $(3),$(1))/config.mk \
	  --limits $(PROJECT_ROOT)/signoff/$(or $(3),$(1)).limits.toml --pending $(PROJECT_ROOT)/signoff/pending \
	  --floorplan $(call flow_results,$(1))/2_floorplan.def --def $(call flow_results,$(1))/3_place.def \
	  $$$$(for lef in $$$$($(call flow_run,$(1)) LANE_TIMING=own -s print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS \
	    | $(flow_value)); do echo --lef $$$$lef; done)
endef

# HOLD REPAIR ON THE ROUTED DATABASE
# Where a level sets HOLD_ECO_CELLS, flow/common/hold_eco.tcl repairs the hold misses of the routed
# database in a session of each corner, slow first, with the lane's own views, and writes the
# database back; without a miss it writes it unchanged. Arguments: level, corner, its library name.
define hold_eco
	@cells="$$$$($(call flow_run,$(1)) LANE_TIMING=own -s print-HOLD_ECO_CELLS | $(flow_value))"; \
	if [ -n "$$$$(echo $$$$cells)" ]; then \
	  mkdir -p $(call flow_work,$(1))/reports/ihp-sg13g2/$(1)/base && \
	  DB_FILE=$(call flow_results,$(1))/5_route.odb OUT_DB=$(call flow_results,$(1))/5_route_eco.odb \
	  SDC_FILE=$(call flow_results,$(1))/5_route.sdc REPORTS_DIR=$(call flow_work,$(1))/reports/ihp-sg13g2/$(1)/base \
	  HOLD_ECO_CELLS="$$$$cells" $(call corner_env,$(1),$(2)) RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	  HOLD_ECO_MARGIN="$$$$($(call flow_run,$(1)) LANE_TIMING=own -s print-HOLD_ECO_MARGIN | $(flow_value) | xargs)" \
	  SETUP_SLACK_MARGIN="$$$$($(call flow_run,$(1)) LANE_TIMING=own -s print-SETUP_SLACK_MARGIN | $(flow_value) | xargs)" \
	  FILL_CELLS="$$$$($(call flow_run,$(1)) LANE_TIMING=own -s print-FILL_CELLS | $(flow_value))" \
	  ROUTING_LAYER_CUTS="$$$$($(call flow_run,$(1)) LANE_TIMING=own -s print-ROUTING_LAYER_CUTS | $(flow_value))" \
	  MIN_ROUTING_LAYER="$$$$($(call flow_run,$(1)) LANE_TIMING=own -s print-MIN_ROUTING_LAYER | $(flow_value) | xargs)" \
	  MAX_ROUTING_LAYER="$$$$($(call flow_run,$(1)) LANE_TIMING=own -s print-MAX_ROUTING_LAYER | $(flow_value) | xargs)" \
	  LIB_FILES="$$$$($(call flow_run,$(1)) LANE_TIMING=own -s print-$(3)_LIB_FILES | $(flow_value))" \
	  ECO_ROUTE_TCL=$(PROJECT_ROOT)/tools/eco_route.tcl \
	  $(layout_run) $(PROJECT_ROOT)/flow/common/hold_eco.tcl > $(call flow_work,$(1))/logs/ihp-sg13g2/$(1)/base/5_4_hold_eco_$(2).log 2>&1 \
	  || { tail -n 20 $(call flow_work,$(1))/logs/ihp-sg13g2/$(1)/base/5_4_hold_eco_$(2).log; exit 1; }; \
	  mv $(call flow_results,$(1))/5_route_eco.odb $(call flow_results,$(1))/5_route.odb; \
	  cat $(call flow_work,$(1))/reports/ihp-sg13g2/$(1)/base/hold_eco_$(2).txt; fi
endef

# SETUP REPAIR ON THE ROUTED DATABASE
# Where a level sets SETUP_ECO_MARGIN, flow/common/setup_eco.tcl repairs the setup misses of the
# routed database at the slow corner, with the lane's budget views as the layout stages take them,
# before the hold repair; without a miss it writes the database unchanged. Argument: level.
define setup_eco
	@margin="$$$$($(call flow_run,$(1)) -s print-SETUP_ECO_MARGIN | $(flow_value) | xargs)"; \
	if [ -n "$$$$margin" ]; then \
	  mkdir -p $(call flow_work,$(1))/reports/ihp-sg13g2/$(1)/base && \
	  DB_FILE=$(call flow_results,$(1))/5_route.odb OUT_DB=$(call flow_results,$(1))/5_route_eco.odb \
	  SDC_FILE=$(call flow_results,$(1))/5_route.sdc REPORTS_DIR=$(call flow_work,$(1))/reports/ihp-sg13g2/$(1)/base \
	  SETUP_ECO_MARGIN="$$$$margin" $(call corner_env,$(1),slow) RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	  FILL_CELLS="$$$$($(call flow_run,$(1)) -s print-FILL_CELLS | $(flow_value))" \
	  ROUTING_LAYER_CUTS="$$$$($(call flow_run,$(1)) -s print-ROUTING_LAYER_CUTS | $(flow_value))" \
	  MIN_ROUTING_LAYER="$$$$($(call flow_run,$(1)) -s print-MIN_ROUTING_LAYER | $(flow_value) | xargs)" \
	  MAX_ROUTING_LAYER="$$$$($(call flow_run,$(1)) -s print-MAX_ROUTING_LAYER | $(flow_value) | xargs)" \
	  LIB_FILES="$$$$($(call flow_run,$(1)) -s print-SLOW_LIB_FILES | $(flow_value))" \
	  ECO_ROUTE_TCL=$(PROJECT_ROOT)/tools/eco_route.tcl \
	  $(layout_run) $(PROJECT_ROOT)/flow/common/setup_eco.tcl > $(call flow_work,$(1))/logs/ihp-sg13g2/$(1)/base/5_4_setup_eco.log 2>&1 \
	  || { tail -n 20 $(call flow_work,$(1))/logs/ihp-sg13g2/$(1)/base/5_4_setup_eco.log; exit 1; }; \
	  mv $(call flow_results,$(1))/5_route_eco.odb $(call flow_results,$(1))/5_route.odb; \
	  cat $(call flow_work,$(1))/reports/ihp-sg13g2/$(1)/base/setup_eco.txt; fi
endef

# STAGES AFTER PLACEMENT
# Arguments: level, netlist, SDC, the hooks of the tree, global routing and the later stages.
# Each stage leaves its database. The figures of a stage come from one session per corner.
define level_closing
$(call flow_stamps,$(1))/4_cts.sha256: $(call flow_stamps,$(1))/3_place.sha256 $(4) FORCE
	$$(layout_stamp)

$(call flow_results,$(1))/4_cts.odb: $(call flow_stamps,$(1))/4_cts.sha256 | $(call flow_results,$(1))/3_place.odb
	$(call flow_run,$(1),$(2),$(3)) do-cts

$(call flow_stamps,$(1))/5_1_grt.sha256: $(call flow_stamps,$(1))/4_cts.sha256 $(5) FORCE
	$$(layout_stamp)

$(call flow_results,$(1))/5_1_grt.odb: $(call flow_stamps,$(1))/5_1_grt.sha256 | $(call flow_results,$(1))/4_cts.odb
	$(call flow_run,$(1),$(2),$(3)) do-5_1_grt

$(call flow_stamps,$(1))/5_2_route.sha256: $(call flow_stamps,$(1))/5_1_grt.sha256 $(PROJECT_ROOT)/flow/common/decap.tcl FORCE
	$$(layout_stamp)

$(call flow_results,$(1))/5_2_route.odb: $(call flow_stamps,$(1))/5_2_route.sha256 | $(call flow_results,$(1))/5_1_grt.odb
	$(call flow_run,$(1),$(2),$(3)) do-5_2_route

$(call flow_stamps,$(1))/5_route.sha256: $(call flow_stamps,$(1))/5_2_route.sha256 FORCE
	$$(layout_stamp)

$(call flow_results,$(1))/5_route.odb: $(call flow_stamps,$(1))/5_route.sha256 | $(call flow_results,$(1))/5_2_route.odb
	$(call flow_run,$(1),$(2),$(3)) do-5_3_fillcell do-5_route do-5_route.sdc
	$(call setup_eco,$(1))
	$(call hold_eco,$(1),slow,SLOW)
	$(call hold_eco,$(1),fast,FAST)

$(call flow_stamps,$(1))/6_final.sha256: $(call flow_stamps,$(1))/5_route.sha256 FORCE
	$$(layout_stamp)

# The final stage writes its own DEF, which the GDS merge reads and final.def copies. The DEF pattern
# rule writes the rows in another order, so it must not replace this one.
$(call flow_results,$(1))/6_final.odb $(call flow_results,$(1))/6_final.def &: $(call flow_stamps,$(1))/6_final.sha256 \
    | $(call flow_results,$(1))/5_route.odb
	$(call flow_run,$(1),$(2),$(3)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(call flow_stamps,$(1))/6_final.gds.sha256: $(call flow_stamps,$(1))/6_final.sha256 $(6) FORCE
	$$(layout_stamp)

$(call flow_results,$(1))/6_final.gds: $(call flow_stamps,$(1))/6_final.gds.sha256 | $(call flow_results,$(1))/6_final.def
	$(call flow_run,$(1),$(2),$(3)) do-gds

$(call flow_results,$(1))/%_slow.rpt: $(call flow_stamps,$(1))/%.sha256 $(call flow_stamps,$(1))/timing.sha256 \
    | $(call flow_results,$(1))/%.odb
	DB_FILE=$(call flow_results,$(1))/$$*.odb SDC_FILE=$(call flow_results,$(1))/$$*.sdc REPORT_FILE=$$@ $(call corner_env,$(1),slow) \
	  RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	  LIB_FILES="$$$$($(call flow_run,$(1)) LANE_TIMING=own -s print-SLOW_LIB_FILES | $(flow_value))" \
	  $(layout_run) $(PROJECT_ROOT)/flow/common/report_timing.tcl > $$(@:.rpt=.log) 2>&1

$(call flow_results,$(1))/%_fast.rpt: $(call flow_stamps,$(1))/%.sha256 $(call flow_stamps,$(1))/timing.sha256 \
    | $(call flow_results,$(1))/%.odb
	DB_FILE=$(call flow_results,$(1))/$$*.odb SDC_FILE=$(call flow_results,$(1))/$$*.sdc REPORT_FILE=$$@ $(call corner_env,$(1),fast) \
	  RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	  LIB_FILES="$$$$($(call flow_run,$(1)) LANE_TIMING=own -s print-FAST_LIB_FILES | $(flow_value))" \
	  $(layout_run) $(PROJECT_ROOT)/flow/common/report_timing.tcl > $$(@:.rpt=.log) 2>&1

$(call flow_stamps,$(1))/clock.sha256: $(PROJECT_ROOT)/flow/common/clock_report.tcl $(PROJECT_ROOT)/flow/common/corner_rc.tcl FORCE
	$$(layout_stamp)

$(call flow_results,$(1))/%_clock.rpt: $(call flow_stamps,$(1))/%.sha256 $(call flow_stamps,$(1))/clock.sha256 \
    | $(call flow_results,$(1))/%.odb
	DB_FILE=$(call flow_results,$(1))/$$*.odb SDC_FILE=$(call flow_results,$(1))/$$*.sdc REPORT_FILE=$$@ $(call corner_env,$(1),slow) \
	  RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	  LIB_FILES="$$$$($(call flow_run,$(1)) LANE_TIMING=own -s print-SLOW_LIB_FILES | $(flow_value))" \
	  $(layout_run) $(PROJECT_ROOT)/flow/common/clock_report.tcl > $$(@:.rpt=.log) 2>&1

$(call flow_results,$(1))/%.png: $(call flow_stamps,$(1))/%.sha256 $(call flow_stamps,$(1))/picture.sha256 \
    | $(call flow_results,$(1))/%.def
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(call flow_results,$(1))/$$*.def IMAGE_FILE=$$@ \
	  LEF_FILES="$$$$($(call flow_run,$(1)) LANE_TIMING=own -s print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | $(flow_value))" \
	  $(VIEWER_EXE) -exit -no_init $(PROJECT_ROOT)/flow/common/picture.tcl

# Pin shapes are copied from the pin datatype to the drawing one, so that the deck and the level
# above see the wires reach them.
$(call flow_stamps,$(1))/pin_shapes.sha256: $(PROJECT_ROOT)/flow/common/pin_shapes.py FORCE
	$$(layout_stamp)

$(call flow_work,$(1))/final.gds: $(call flow_stamps,$(1))/6_final.gds.sha256 $(call flow_stamps,$(1))/pin_shapes.sha256 \
    | $(call flow_results,$(1))/6_final.gds
	$(PYTHON) $(PROJECT_ROOT)/flow/common/pin_shapes.py $(call flow_results,$(1))/6_final.gds $$@

$(call flow_work,$(1))/final.def: $(call flow_stamps,$(1))/6_final.sha256 | $(call flow_results,$(1))/6_final.def
	cp $(call flow_results,$(1))/6_final.def $$@
endef

# LANE
LANE_RESULTS = $(call flow_results,bbf_lane)
LANE_FLOORPLAN_HOOKS = $(addprefix $(PROJECT_ROOT)/flow/bbf_lane/,outline.tcl macros.tcl pdn.tcl)
LANE_PLACE_HOOKS = $(PROJECT_ROOT)/flow/common/fixed_pins.tcl $(PROJECT_ROOT)/tests/footprint/bbf_lane.pins.tsv

$(eval $(call level_stages,bbf_lane,$(LANE_NETLIST),$(LANE_SDC),$(LANE_FLOORPLAN_HOOKS),$(LANE_PLACE_HOOKS)))
$(eval $(call level_check,bbf_lane,lane))

LANE_CTS_HOOKS = $(PROJECT_ROOT)/flow/common/cts_repair.tcl $(PROJECT_ROOT)/flow/common/sram_clock.tcl
LANE_GRT_HOOKS = $(addprefix $(PROJECT_ROOT)/flow/common/,route_layers.tcl antennas.tcl)
$(eval $(call level_closing,bbf_lane,$(LANE_NETLIST),$(LANE_SDC),$(LANE_CTS_HOOKS),$(LANE_GRT_HOOKS)))

# HAND-OFF VIEWS
# Each Liberty view is written in a session of its own corner, or every view takes the slow
# corner's clock-to-output. The SDC behind them has no set_driving_cell lines, which laypnr's
# write_timing_model would otherwise count into every arc.
VIEW_CORNERS_LIST = slow typ fast
VIEW_MODES_LIST = func shift
view_env = CORNER=$(2) FLOW_COMMON=$(PROJECT_ROOT)/flow/common PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
  VIEW_CORNERS="$$$$($(call flow_run,$(1)) LANE_TIMING=own -s print-VIEW_CORNERS | $(flow_value))" \
  WIRE_RESISTANCE="$$$$($(call flow_run,$(1)) LANE_TIMING=own -s print-WIRE_RESISTANCE | $(flow_value))" \
  EXTRACTION_CAPACITANCE="$$$$($(call flow_run,$(1)) LANE_TIMING=own -s print-EXTRACTION_CAPACITANCE | $(flow_value))"
view_files = $(addprefix $(call flow_work,$(1))/views/,$(1).lef $(1).v $(1).sdc \
  $(foreach corner,$(VIEW_CORNERS_LIST),$(1)_$(corner).lib $(1)_$(corner).spef))

# Arguments: layout folder, design. A changed top has a layout folder of its own, whose views keep
# the design's name and settings.
define level_views
$(call flow_work,$(1))/views/abstract.sdc: $(call flow_stamps,$(1))/6_final.sha256 | $(call flow_results,$(1))/6_final.odb
	mkdir -p $$(@D)
	grep -v '^set_driving_cell' $(call flow_results,$(1))/6_final.sdc > $$@

$(call flow_work,$(1))/views/$(2).sdc: $(call flow_stamps,$(1))/6_final.sha256 | $(call flow_results,$(1))/6_final.odb
	mkdir -p $$(@D)
	cp $(call flow_results,$(1))/6_final.sdc $$@

$(call flow_work,$(1))/views/$(2).v: $(call flow_stamps,$(1))/6_final.sha256 | $(call flow_results,$(1))/6_final.odb
	mkdir -p $$(@D)
	cp $(call flow_results,$(1))/6_final.v $$@

$(call flow_stamps,$(1))/abstract.sha256: $(PROJECT_ROOT)/flow/common/abstract.tcl $(PROJECT_ROOT)/flow/common/corner_rc.tcl FORCE
	$$(layout_stamp)

$(call flow_work,$(1))/views/$(2)_%.lib $(call flow_work,$(1))/views/$(2)_%.spef &: $(call flow_stamps,$(1))/6_final.sha256 \
    $(call flow_stamps,$(1))/abstract.sha256 | $(call flow_work,$(1))/views/abstract.sdc
	DB_FILE=$(call flow_results,$(1))/6_final.odb SDC_FILE=$(call flow_work,$(1))/views/abstract.sdc VIEW_NAME=$(2)_$$* $(call view_env,$(2),$$*) \
	  SPEF_IN=$(call flow_results,$(1))/6_final.spef SPEF_OUT=$(call flow_work,$(1))/views/$(2)_$$*.spef \
	  LIB_OUT=$(call flow_work,$(1))/views/$(2)_$$*.lib \
	  LIB_FILES="$$$$($(call flow_run,$(2)) LANE_TIMING=own -s print-$$$$(echo $$* | tr a-z A-Z)_LIB_FILES | $(flow_value))" \
	  $(layout_run) $(PROJECT_ROOT)/flow/common/abstract.tcl > $(call flow_work,$(1))/views/$(2)_$$*.log 2>&1

$(call flow_work,$(1))/views/$(2).lef: $(call flow_stamps,$(1))/6_final.sha256 $(call flow_stamps,$(1))/abstract.sha256 \
    | $(call flow_work,$(1))/views/abstract.sdc
	DB_FILE=$(call flow_results,$(1))/6_final.odb SDC_FILE=$(call flow_work,$(1))/views/abstract.sdc LEF_OUT=$$@ $(call view_env,$(2),slow) \
	  ABSTRACT_SYMMETRY="$$$$($(call flow_run,$(2)) LANE_TIMING=own -s print-ABSTRACT_SYMMETRY | $(flow_value))" \
	  LIB_FILES="$$$$($(call flow_run,$(2)) LANE_TIMING=own -s print-SLOW_LIB_FILES | $(flow_value))" \
	  $(layout_run) $(PROJECT_ROOT)/flow/common/abstract.tcl > $(call flow_work,$(1))/views/$(2)_lef.log 2>&1

$(call flow_stamps,$(1))/handoff.sha256: $(addprefix $(PROJECT_ROOT)/scripts/,handoff_timing.tcl handoff_checks.tcl handoff_ports.tcl \
    liberty_arcs.py) FORCE
	$$(layout_stamp)

$(call flow_stamps,$(1))/lvs_netlist.sha256: $(PROJECT_ROOT)/scripts/lvs_netlist.tcl FORCE
	$$(layout_stamp)

$(call flow_work,$(1))/handoff/$(2).lvs.v: $(call flow_stamps,$(1))/6_final.sha256 $(call flow_stamps,$(1))/lvs_netlist.sha256 \
    | $(call flow_results,$(1))/6_final.odb
	mkdir -p $$(@D)
	DB_FILE=$(call flow_results,$(1))/6_final.odb NETLIST_OUT=$$@ LEVEL=$(2) \
	  $(layout_run) $(PROJECT_ROOT)/scripts/lvs_netlist.tcl > $(call flow_work,$(1))/handoff/$(2).lvs.log 2>&1

$(foreach mode,$(VIEW_MODES_LIST),$(foreach corner,$(VIEW_CORNERS_LIST),$(eval $(call handoff_timing,$(1),$(mode),$(corner),$(2)))))
endef

# TIMING VIEWS FROM THE SIGN-OFF
# Each mode and corner is timed in a session of its own, with the sign-off's extraction and the
# constraints that the sign-off wrote out, so that the views give the sign-off's port slacks. The
# sign-off installation itself is not read. The sign-off folder is named after the layout folder.
# Arguments: layout folder, mode, corner, design.
SIGNOFF_RESULTS = $(PROJECT_ROOT)/build/signoff
SIGNOFF_CORNER_slow = slow_1p08V_125C
SIGNOFF_CORNER_typ = typ_1p20V_25C
SIGNOFF_CORNER_fast = fast_1p32V_m40C
CORNER_LIBS_slow = SLOW_LIB_FILES
CORNER_LIBS_typ = TYP_LIB_FILES
CORNER_LIBS_fast = FAST_LIB_FILES

define handoff_timing
$(call flow_work,$(1))/handoff/$(4)_$(2)_$(3).lib $(call flow_work,$(1))/handoff/$(4).$(2).$(3).sdc &: \
    $(call flow_stamps,$(1))/6_final.sha256 $(call flow_stamps,$(1))/handoff.sha256 \
    $(SIGNOFF_RESULTS)/$(1)/timing/$(2)/$(SIGNOFF_CORNER_$(3))/effective.sdc \
    $(SIGNOFF_RESULTS)/$(1)/parasitics/$(SIGNOFF_CORNER_$(3)).spef | $(call flow_results,$(1))/6_final.odb
	mkdir -p $$(@D)
	DB_FILE=$(call flow_results,$(1))/6_final.odb LEVEL=$(4) MODE=$(2) CORNER=$(3) VIEW_NAME=$(4)_$(2)_$(3) \
	  SDC_IN=$(SIGNOFF_RESULTS)/$(1)/timing/$(2)/$(SIGNOFF_CORNER_$(3))/effective.sdc \
	  SPEF_IN=$(SIGNOFF_RESULTS)/$(1)/parasitics/$(SIGNOFF_CORNER_$(3)).spef \
	  LIB_OUT=$(call flow_work,$(1))/handoff/$(4)_$(2)_$(3).lib SDC_OUT=$(call flow_work,$(1))/handoff/$(4).$(2).$(3).sdc \
	  PORTS_OUT=$(call flow_work,$(1))/handoff/$(4)_$(2)_$(3).ports \
	  LIB_FILES="$$$$($(call flow_run,$(4)) LANE_TIMING=own -s print-$(CORNER_LIBS_$(3)) | $(flow_value))" \
	  $(layout_run) $(PROJECT_ROOT)/scripts/handoff_timing.tcl > $(call flow_work,$(1))/handoff/$(4)_$(2)_$(3).log 2>&1 \
	  || { tail -n 5 $(call flow_work,$(1))/handoff/$(4)_$(2)_$(3).log; exit 1; }
	$(PYTHON) $(PROJECT_ROOT)/scripts/liberty_arcs.py points $(call flow_work,$(1))/handoff/$(4)_$(2)_$(3).lib \
	  $(call flow_work,$(1))/handoff/$(4)_$(2)_$(3).points
	DB_FILE=$(call flow_results,$(1))/6_final.odb SDC_FILE=$(call flow_work,$(1))/handoff/$(4).$(2).$(3).session.sdc \
	  SPEF_IN=$(SIGNOFF_RESULTS)/$(1)/parasitics/$(SIGNOFF_CORNER_$(3)).spef POINTS_IN=$(call flow_work,$(1))/handoff/$(4)_$(2)_$(3).points \
	  CHECKS_OUT=$(call flow_work,$(1))/handoff/$(4)_$(2)_$(3).checks \
	  LIB_FILES="$$$$($(call flow_run,$(4)) LANE_TIMING=own -s print-$(CORNER_LIBS_$(3)) | $(flow_value))" \
	  $(layout_run) $(PROJECT_ROOT)/scripts/handoff_checks.tcl > $(call flow_work,$(1))/handoff/$(4)_$(2)_$(3).checks.log 2>&1 \
	  || { tail -n 5 $(call flow_work,$(1))/handoff/$(4)_$(2)_$(3).checks.log; exit 1; }
	DB_FILE=$(call flow_results,$(1))/6_final.odb SDC_FILE=$(call flow_work,$(1))/handoff/$(4).$(2).$(3).sdc \
	  SPEF_IN=$(SIGNOFF_RESULTS)/$(1)/parasitics/$(SIGNOFF_CORNER_$(3)).spef PORTS_IN=$(call flow_work,$(1))/handoff/$(4)_$(2)_$(3).ports \
	  ARCS_OUT=$(call flow_work,$(1))/handoff/$(4)_$(2)_$(3).arcs RESET_PINS="$$(HANDOFF_RESETS_$(4)_$(2))" \
	  LIB_FILES="$$$$($(call flow_run,$(4)) LANE_TIMING=own -s print-$(CORNER_LIBS_$(3)) | $(flow_value))" \
	  $(layout_run) $(PROJECT_ROOT)/scripts/handoff_ports.tcl > $(call flow_work,$(1))/handoff/$(4)_$(2)_$(3).ports.log 2>&1 \
	  || { tail -n 5 $(call flow_work,$(1))/handoff/$(4)_$(2)_$(3).ports.log; exit 1; }
	$(PYTHON) $(PROJECT_ROOT)/scripts/liberty_arcs.py view $(call flow_work,$(1))/handoff/$(4)_$(2)_$(3).lib \
	  $(call flow_work,$(1))/handoff/$(4)_$(2)_$(3).checks $(call flow_work,$(1))/handoff/$(4)_$(2)_$(3).arcs \
	  --pins $$(HANDOFF_RESETS_$(4)_$(2))
endef

# LANE VIEWS
LANE_VIEWS = $(call flow_work,bbf_lane)/views
LANE_CORNERS = $(VIEW_CORNERS_LIST)
LANE_VIEW_FILES = $(call view_files,bbf_lane)
$(eval $(call level_views,bbf_lane,bbf_lane))

# LANE BUDGET VIEWS
# The top's repair reads the lane through views in which every functional pin takes the lane's whole
# half period from the mean clock arrival at its flops, so that the top cannot lean on a short lane
# side. Each corner's mean insertion is measured in a session of that corner alone. The top's
# reports and views read the lane's own views. This rule is read once, not through eval, so the
# settings of the corner session lose the doubled dollar signs that view_env carries for eval.
LANE_BUDGET = $(call flow_work,bbf_lane)/budget
# The top's share of the period on the register bus, as the lane's SDC sets it.
REGISTER_BUS_TOP_SHARE = 0.6
LANE_BUDGET_FILES = $(foreach corner,slow fast,$(LANE_BUDGET)/bbf_lane_$(corner).lib)

$(call flow_stamps,bbf_lane)/budget.sha256: $(PROJECT_ROOT)/flow/common/lane_insertion.tcl $(PROJECT_ROOT)/flow/common/corner_rc.tcl \
    $(PROJECT_ROOT)/scripts/lane_budget_view.py $(LANE_SDC) $(PROJECT_ROOT)/design.json FORCE
	$(layout_stamp)

$(LANE_BUDGET)/bbf_lane_%.insertion: $(call flow_stamps,bbf_lane)/6_final.sha256 $(call flow_stamps,bbf_lane)/budget.sha256 \
    | $(LANE_VIEWS)/bbf_lane_%.spef $(LANE_VIEWS)/abstract.sdc
	mkdir -p $(@D)
	DB_FILE=$(LANE_RESULTS)/6_final.odb SDC_FILE=$(LANE_VIEWS)/abstract.sdc SPEF_FILE=$(LANE_VIEWS)/bbf_lane_$*.spef \
	  CLOCK=clk INSERTION_FILE=$@ $(subst $$$$,$$,$(call view_env,bbf_lane,$*)) \
	  LIB_FILES="$$($(call flow_run,bbf_lane) -s print-$$(echo $* | tr a-z A-Z)_LIB_FILES | $(flow_value))" \
	  $(layout_run) $(PROJECT_ROOT)/flow/common/lane_insertion.tcl > $(@:.insertion=.log) 2>&1

$(LANE_BUDGET)/bbf_lane_%.lib: $(LANE_BUDGET)/bbf_lane_%.insertion $(LANE_VIEWS)/bbf_lane_%.lib
	$(PYTHON) $(PROJECT_ROOT)/scripts/lane_budget_view.py --liberty $(LANE_VIEWS)/bbf_lane_$*.lib --insertion $< \
	  --sdc $(LANE_SDC) --clock clk --design $(PROJECT_ROOT)/design.json \
	  --bus-pins 'cfg_*' --bus-top-share $(REGISTER_BUS_TOP_SHARE) --output $@

LANE_STAGES = 3_place 4_cts 5_1_grt 5_route 6_final

.PHONY: lane-synth lane-floorplan lane-place lane-def lane-picture lane-timing lane-cts lane-grt
.PHONY: lane-route lane-final lane-gds lane-views lane-figures layout-lane
lane-synth: $(LANE_RESULTS)/1_synth.odb
lane-floorplan: $(LANE_RESULTS)/2_floorplan.odb
lane-place: $(LANE_RESULTS)/3_place.odb
lane-def: $(LANE_RESULTS)/2_floorplan.def $(LANE_RESULTS)/3_place.def
lane-picture: $(LANE_RESULTS)/3_place.png $(LANE_RESULTS)/6_final.png
lane-timing: $(LANE_RESULTS)/3_place_timing.rpt
lane-cts: $(LANE_RESULTS)/4_cts.odb
lane-grt: $(LANE_RESULTS)/5_1_grt.odb
lane-route: $(LANE_RESULTS)/5_route.odb
lane-final: $(LANE_RESULTS)/6_final.odb
lane-gds: $(call flow_work,bbf_lane)/final.gds $(call flow_work,bbf_lane)/final.def
lane-views: $(LANE_VIEW_FILES) $(LANE_BUDGET_FILES)
lane-figures: $(foreach stage,$(LANE_STAGES),$(LANE_RESULTS)/$(stage)_slow.rpt $(LANE_RESULTS)/$(stage)_fast.rpt) \
  $(LANE_RESULTS)/4_cts_clock.rpt $(LANE_RESULTS)/6_final_clock.rpt
layout-lane: lane-check lane-timing lane-gds lane-views lane-figures lane-picture

# TOP
TOP_RESULTS = $(call flow_results,bbf_top)
TOP_FLOORPLAN_HOOKS = $(addprefix $(PROJECT_ROOT)/flow/bbf_top/,outline.tcl macros.tcl pdn.tcl)
TOP_PLACE_HOOKS = $(PROJECT_ROOT)/flow/common/fixed_pins.tcl $(PROJECT_ROOT)/tests/footprint/bbf_top.pins.tsv

$(eval $(call level_stages,bbf_top,$(TOP_NETLIST),$(TOP_SDC),$(TOP_FLOORPLAN_HOOKS),$(TOP_PLACE_HOOKS)))
$(eval $(call level_check,bbf_top,top))

# The top sees the lane only through its views and its GDS, so a lane rerun that leaves them as they
# were reruns no stage of the top before the GDS merge.
$(call flow_stamps,bbf_top)/1_synth.sha256: $(LANE_VIEWS)/bbf_lane.lef \
  $(addprefix $(LANE_VIEWS)/,$(foreach corner,$(LANE_CORNERS),bbf_lane_$(corner).lib)) $(LANE_BUDGET_FILES)

TOP_CTS_HOOKS = $(PROJECT_ROOT)/flow/common/cts_repair.tcl $(PROJECT_ROOT)/flow/common/sram_clock.tcl
TOP_GRT_HOOKS = $(PROJECT_ROOT)/flow/bbf_top/lane_diodes.tcl \
  $(addprefix $(PROJECT_ROOT)/flow/common/,route_layers.tcl antennas.tcl)
$(eval $(call level_closing,bbf_top,$(TOP_NETLIST),$(TOP_SDC),$(TOP_CTS_HOOKS),$(TOP_GRT_HOOKS),$(call flow_work,bbf_lane)/final.gds))

TOP_STAGES = 3_place 4_cts 5_1_grt 5_route 6_final
TOP_VIEW_FILES = $(call view_files,bbf_top)
$(eval $(call level_views,bbf_top,bbf_top))

.PHONY: top-synth top-floorplan top-place top-def top-picture top-timing top-cts top-grt top-route
.PHONY: top-final top-gds top-views top-figures layout-top
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-def: $(TOP_RESULTS)/2_floorplan.def $(TOP_RESULTS)/3_place.def
top-picture: $(TOP_RESULTS)/3_place.png $(TOP_RESULTS)/6_final.png
top-timing: $(TOP_RESULTS)/3_place_timing.rpt
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.odb
top-gds: $(call flow_work,bbf_top)/final.gds $(call flow_work,bbf_top)/final.def
top-figures: $(foreach stage,$(TOP_STAGES),$(TOP_RESULTS)/$(stage)_slow.rpt $(TOP_RESULTS)/$(stage)_fast.rpt) \
  $(TOP_RESULTS)/4_cts_clock.rpt $(TOP_RESULTS)/6_final_clock.rpt
top-views: $(TOP_VIEW_FILES)
layout-top: top-check top-timing top-gds top-views top-figures top-picture

# DEFs written by the pattern rule stay.
.SECONDARY:
