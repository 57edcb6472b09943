# PLACEMENT GATE
# The flow through placement fails on an unconstrained endpoint, a constraint that matches nothing,
# an illegal macro or cell, or an unconnected supply. Argument: level. The timer reports one
# unconstrained endpoint in the singular and more in the plural, so the rule matches both.
gate_failed = grep -E 'not found|unconstrained endpoints?\b|^GATE: [^d]|ERROR|\[ERROR|DPL-00[0-9][0-9].*fail|Error:'

define placement_gate
$(call flow_stamps,$(1))/gate.sha256: $(PROJECT_ROOT)/flow/common/gate.tcl $(PROJECT_ROOT)/constraints/$(1).flow.sdc FORCE
	$$(layout_stamp)

$(call flow_results,$(1))/3_place_gate.log: $(call flow_stamps,$(1))/3_place.sha256 $(call flow_stamps,$(1))/gate.sha256 \
    | $(call flow_results,$(1))/3_place.odb
	DB_FILE=$(call flow_results,$(1))/3_place.odb SDC_FILE=$(PROJECT_ROOT)/constraints/$(1).flow.sdc \
	  LIB_FILES="$$$$($(call flow_run,$(1)) LANE_TIMING=own -s print-SLOW_LIB_FILES | $(flow_value))" \
	  $(layout_run) $(PROJECT_ROOT)/flow/common/gate.tcl > $$@.new 2>&1 || { tail -n 5 $$@.new; exit 1; }
	@if $$(gate_failed) $$@.new; then \
	  echo "placement gate of $(1) failed"; exit 1; fi
	@grep -q '^GATE: done' $$@.new || { echo "placement gate of $(1) did not finish"; exit 1; }
	mv $$@.new $$@
endef

$(eval $(call placement_gate,bbf_lane))

.PHONY: lane-gate lane-gate-selftest
lane-gate: $(LANE_RESULTS)/3_place_gate.log

# The self-test runs the gate on the lane's placed database with constraints that leave the lane's
# ready output without an output delay: one unconstrained endpoint, which the gate must fail on.
GATE_SELFTEST_DIR = $(BUILD)/gate_selftest
GATE_SELFTEST_SDC = $(GATE_SELFTEST_DIR)/one_unconstrained.sdc

lane-gate-selftest: $(LANE_RESULTS)/3_place_gate.log
	@mkdir -p $(GATE_SELFTEST_DIR)
	sed 's/get_ports {ready kick_\*}/get_ports {kick_*}/' constraints/bbf_lane.flow.sdc > $(GATE_SELFTEST_SDC)
	@if cmp -s constraints/bbf_lane.flow.sdc $(GATE_SELFTEST_SDC); then \
	  echo "gate self-test: the bad constraints are the lane's own"; exit 1; fi
	DB_FILE=$(LANE_RESULTS)/3_place.odb SDC_FILE=$(PROJECT_ROOT)/$(GATE_SELFTEST_SDC) \
	  LIB_FILES="$$($(call flow_run,bbf_lane) LANE_TIMING=own -s print-SLOW_LIB_FILES | $(flow_value))" \
	  $(layout_run) $(PROJECT_ROOT)/flow/common/gate.tcl > $(GATE_SELFTEST_DIR)/gate.log 2>&1 \
	  || { tail -n 5 $(GATE_SELFTEST_DIR)/gate.log; exit 1; }
	@grep -q '^GATE: done' $(GATE_SELFTEST_DIR)/gate.log || { echo "gate self-test: the gate did not finish"; exit 1; }
	@grep -E 'There is 1 unconstrained endpoint' $(GATE_SELFTEST_DIR)/gate.log \
	  || { echo "gate self-test: the bad constraints did not leave exactly one unconstrained endpoint"; exit 1; }
	@if $(gate_failed) $(GATE_SELFTEST_DIR)/gate.log > /dev/null; then \
	  echo "gate self-test: passed (the gate fails on one unconstrained endpoint)"; \
	else echo "gate self-test: FAILED (the gate passes one unconstrained endpoint)"; exit 1; fi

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
