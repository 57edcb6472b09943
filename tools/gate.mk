# PLACEMENT GATE
# The flow through placement fails on an unconstrained endpoint, a constraint that matches nothing,
# an illegal macro or cell, or an unconnected supply. Argument: level.
define placement_gate
$(call flow_results,$(1))/3_place_gate.log: $(call flow_results,$(1))/3_place.odb $(PROJECT_ROOT)/flow/common/gate.tcl
	DB_FILE=$$< SDC_FILE=$(PROJECT_ROOT)/constraints/$(1).flow.sdc \
	  LIB_FILES="$$$$($(call flow_run,$(1)) -s print-SLOW_LIB_FILES | $(flow_value))" \
	  $(layout_run) $(PROJECT_ROOT)/flow/common/gate.tcl > $$@.new 2>&1 || { tail -n 5 $$@.new; exit 1; }
	@if grep -E 'not found|unconstrained endpoints|^GATE: [^d]|ERROR|\[ERROR|DPL-00[0-9][0-9].*fail|Error:' $$@.new; then \
	  echo "placement gate of $(1) failed"; exit 1; fi
	@grep -q '^GATE: done' $$@.new || { echo "placement gate of $(1) did not finish"; exit 1; }
	mv $$@.new $$@
endef

$(eval $(call placement_gate,bbf_lane))

.PHONY: lane-gate
lane-gate: $(LANE_RESULTS)/3_place_gate.log
