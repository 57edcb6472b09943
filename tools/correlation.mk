# CORRELATION OF THE LAYOUT'S EXTRACTION WITH THE SIGN-OFF'S
# For each level, scripts/correlation.py times the routed DEF on the layout's own final extraction
# and on the sign-off's, at the slow and fast corners in each mode, and compares clock arrivals and
# worst slacks with the sign-off's figures. The sign-off's parasitics and slack come from a run of
# its own per level:
#   the full sign-off of make signoff, or signoff run signoff/LEVEL.toml --only parasitics,slack --out build/signoff/LEVEL
# The timing sessions run in laypnr, which reads the layout's DEF and both SPEFs.
CORR_LEVELS = bbf_lane bbf_top bbf_top_eco2 bbf_top_2x2
# The changed strip top and the two-row derivative keep the top's constraints.
CORR_CONSTRAINTS_bbf_top_eco2 = bbf_top
CORR_CONSTRAINTS_bbf_top_2x2 = bbf_top
CORR_SIGNOFF = $(PROJECT_ROOT)/build/signoff/$(1)
CORR_DIR = $(PROJECT_ROOT)/build/correlation
CORR_THREADS ?= 2
CORR_JOBS ?= 4
CORR_RUNNER = $(LAYOUT_EXE) -no_splash -no_init -threads $(CORR_THREADS) -exit

# Arguments: level, work folder, layout SPEF, more options.
corr_run = $(PYTHON) $(PROJECT_ROOT)/scripts/correlation.py --level $(1) \
  --def $(call flow_work,$(1))/final.def --def-key build/flow/$(1)/final.def \
  --lefs "$$($(call flow_run,$(1)) LANE_TIMING=own -s print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | $(flow_value))" \
  --libs "slow=$$($(call flow_run,$(1)) LANE_TIMING=own -s print-SLOW_LIB_FILES | $(flow_value))" \
  --libs "fast=$$($(call flow_run,$(1)) LANE_TIMING=own -s print-FAST_LIB_FILES | $(flow_value))" \
  --view-corners "$$($(call flow_run,$(1)) LANE_TIMING=own -s print-VIEW_CORNERS | $(flow_value))" \
  --wire-resistance "$$($(call flow_run,$(1)) LANE_TIMING=own -s print-WIRE_RESISTANCE | $(flow_value))" \
  --extraction-capacitance "$$($(call flow_run,$(1)) LANE_TIMING=own -s print-EXTRACTION_CAPACITANCE | $(flow_value))" \
  --layout-spef $(3) --signoff $(call CORR_SIGNOFF,$(1)) --sdc $(PROJECT_ROOT)/constraints/$(or $(CORR_CONSTRAINTS_$(1)),$(1)).MODE.sdc \
  --runner "$(CORR_RUNNER)" --flow-common $(PROJECT_ROOT)/flow/common --platform $(FLOW_HOME)/platforms/ihp-sg13g2 \
  --jobs $(CORR_JOBS) --work $(2) $(4)

.PHONY: correlation correlation-selftest $(addprefix correlation-,$(CORR_LEVELS))
correlation: $(addprefix correlation-,$(CORR_LEVELS))

$(addprefix correlation-,$(CORR_LEVELS)): correlation-%:
	@mkdir -p $(CORR_DIR)
	$(call corr_run,$*,$(CORR_DIR)/$*,$(call flow_results,$*)/6_final.spef,--table $(CORR_DIR)/$*.tsv)

# SELF-TEST
# Each case must fail: the lane's layout extracted with the platform's 2-ohm vias (as before the
# fix), the layout's arrivals doctored 25 ps late, and a layout SPEF that does not exist.
CORR_SELFTEST = $(CORR_DIR)/selftest
$(CORR_SELFTEST)/platform_vias.spef: $(call flow_results,bbf_lane)/6_final.odb $(PROJECT_ROOT)/scripts/platform_vias_spef.tcl
	@mkdir -p $(@D)
	DB_FILE=$< SPEF_FILE=$@ PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	  $(layout_run) $(PROJECT_ROOT)/scripts/platform_vias_spef.tcl > $@.log 2>&1

correlation-selftest: $(CORR_SELFTEST)/platform_vias.spef
	@for case in vias shift missing; do \
	  case $$case in \
	    vias) spef=$(CORR_SELFTEST)/platform_vias.spef; more="";; \
	    shift) spef=$(call flow_results,bbf_lane)/6_final.spef; more="--modes func --shift-ps 25";; \
	    missing) spef=$(CORR_SELFTEST)/no_such.spef; more="";; \
	  esac; \
	  $(call corr_run,bbf_lane,$(CORR_SELFTEST)/$$case,$$spef,$$more) > $(CORR_SELFTEST)/$$case.log 2>&1; \
	  echo $$? > $(CORR_SELFTEST)/$$case.status; \
	  echo "== $$case (exit $$(cat $(CORR_SELFTEST)/$$case.status))"; cat $(CORR_SELFTEST)/$$case.log; \
	done
	@ok=1; for case in vias shift missing; do \
	  grep -qx 1 $(CORR_SELFTEST)/$$case.status && grep -qx 'CORRELATION FAIL' $(CORR_SELFTEST)/$$case.log || ok=0; \
	done; \
	grep -q 'arrival off by' $(CORR_SELFTEST)/vias.log && grep -q 'arrival off by' $(CORR_SELFTEST)/shift.log \
	  && grep -q 'no_such.spef is missing' $(CORR_SELFTEST)/missing.log || ok=0; \
	if [ $$ok = 1 ]; then echo "CORRELATION SELF-TEST PASS"; else echo "CORRELATION SELF-TEST FAIL"; exit 1; fi
