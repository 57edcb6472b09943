# PLACEMENT GATE
# The flow through placement fails on an unconstrained endpoint, a constraint that matches nothing,
# an illegal macro or cell, or an unconnected supply. Argument: level.
define placement_gate
$(call flow_stamps,$(1))/gate.sha256: $(PROJECT_ROOT)/flow/common/gate.tcl $(PROJECT_ROOT)/constraints/$(1).flow.sdc FORCE
	$$(layout_stamp)

$(call flow_results,$(1))/3_place_gate.log: $(call flow_stamps,$(1))/3_place.sha256 $(call flow_stamps,$(1))/gate.sha256 \
    | $(call flow_results,$(1))/3_place.odb
	DB_FILE=$(call flow_results,$(1))/3_place.odb SDC_FILE=$(PROJECT_ROOT)/constraints/$(1).flow.sdc \
	  LIB_FILES="$$$$($(call flow_run,$(1)) LANE_TIMING=own -s print-SLOW_LIB_FILES | $(flow_value))" \
	  $(layout_run) $(PROJECT_ROOT)/flow/common/gate.tcl > $$@.new 2>&1 || { tail -n 5 $$@.new; exit 1; }
	@if grep -E 'not found|unconstrained endpoints|^GATE: [^d]|ERROR|\[ERROR|DPL-00[0-9][0-9].*fail|Error:' $$@.new; then \
	  echo "placement gate of $(1) failed"; exit 1; fi
	@grep -q '^GATE: done' $$@.new || { echo "placement gate of $(1) did not finish"; exit 1; }
	mv $$@.new $$@
endef

$(eval $(call placement_gate,bbf_lane))

.PHONY: lane-gate
lane-gate: $(LANE_RESULTS)/3_place_gate.log

# PLACED TIMING IN THE FUNCTIONAL MODE
# The flow's own constraints leave scan enable and test mode free, so their reports also time the
# reset bypass of scan at the core period. This report reads the functional mode's constraints.
define func_timing
$(call flow_stamps,$(1))/func_timing.sha256: $(PROJECT_ROOT)/flow/common/report_timing.tcl \
    $(PROJECT_ROOT)/flow/common/corner_rc.tcl $(PROJECT_ROOT)/constraints/$(1).func.sdc FORCE
	$$(layout_stamp)

$(call flow_results,$(1))/3_place_func_slow.rpt: $(call flow_stamps,$(1))/3_place.sha256 $(call flow_stamps,$(1))/func_timing.sha256 \
    | $(call flow_results,$(1))/3_place.odb
	DB_FILE=$(call flow_results,$(1))/3_place.odb SDC_FILE=$(PROJECT_ROOT)/constraints/$(1).func.sdc REPORT_FILE=$$@ $(call corner_env,$(1),slow) \
	  RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	  LIB_FILES="$$$$($(call flow_run,$(1)) LANE_TIMING=own -s print-SLOW_LIB_FILES | $(flow_value))" \
	  $(layout_run) $(PROJECT_ROOT)/flow/common/report_timing.tcl > $$(@:.rpt=.log) 2>&1
endef

$(eval $(call func_timing,bbf_lane))
$(eval $(call func_timing,bbf_top))

.PHONY: placed-timing
placed-timing: $(LANE_RESULTS)/3_place_func_slow.rpt $(TOP_RESULTS)/3_place_func_slow.rpt
