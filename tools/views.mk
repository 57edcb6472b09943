# HAND-OFF VIEWS AS THE CHIP READS THEM
# The views are read from the hand-off folder and the cells from the platform, never from the flow.
# Port slacks are held against the sign-off of each level's layout folder.
VIEWS_CHECK_DIR = $(BUILD)/views-check
VIEWS_CHECK_THREADS ?= 4
VIEWS_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
VIEWS_CELL_LIB_slow = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
VIEWS_CELL_LIB_fast = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
VIEWS_LEFS = TECH_LEF=$(VIEWS_PLATFORM)/lef/sg13g2_tech.lef CELL_LEF=$(VIEWS_PLATFORM)/lef/sg13g2_stdcell.lef
field = $(word $(2),$(subst :, ,$(1)))
views_run = $(LAYOUT_EXE) -exit -no_init -threads $(VIEWS_CHECK_THREADS)

# Port timing of each level through its plain SDC and Liberty views, held against the sign-off:
# setup at the slow corner and hold at the fast one, in both modes. Arguments: level, mode, corner,
# side.
VIEWS_PORT_CHECKS = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(level):,func:slow:max func:fast:min shift:slow:max shift:fast:min))
VIEWS_WRAPPER_bbf_top = WRAPPER_TOP=views_top_ports INSTANCE=u_top
VIEWS_WRAPPER_bbf_lane = WRAPPER_TOP=views_lane_ports INSTANCE=u_lane
views_port_check = $(VIEWS_LEFS) CELL_LIB=$(VIEWS_CELL_LIB_$(3)) LEVEL=$(1) \
  BLOCK_LEF=$(HANDOFF_DIR)/$(1).lef BLOCK_LIB=$(HANDOFF_DIR)/$(1)_$(2)_$(3).lib \
  BLOCK_SDC=$(HANDOFF_DIR)/$(1).$(2).$(3).sdc WRAPPER=tests/views_wrapper.v $(VIEWS_WRAPPER_$(1)) \
  SIDE=$(4) SIGNOFF_FACTS=$(SIGNOFF_RESULTS)/$(HANDOFF_LAYOUT_$(1))/timing/$(2)/$(SIGNOFF_CORNER_$(3))/sta.tsv \
  RESET_PINS="$(HANDOFF_RESETS_$(1)_$(2))" SCAN_PORTS="$(if $(filter shift,$(2)),scan_in* scan_out* scan_en)" \
  LABEL="$(1) $(2) $(3) $(4)" $(views_run) scripts/check_port_timing.tcl > $(VIEWS_CHECK_DIR)/ports_$(1)_$(2)_$(3)_$(4).log 2>&1

.PHONY: views-check
views-check: views tests/views_wrapper.v scripts/check_views.tcl scripts/check_port_timing.tcl scripts/check_lvs_netlist.py
	@mkdir -p $(VIEWS_CHECK_DIR)
	@$(VIEWS_LEFS) CELL_LIB=$(VIEWS_CELL_LIB_slow) \
	  BLOCK_LEF=$(HANDOFF_DIR)/bbf_top.lef BLOCK_LIB=$(HANDOFF_DIR)/bbf_top_slow.lib WRAPPER=tests/views_wrapper.v \
	  $(views_run) scripts/check_views.tcl > $(VIEWS_CHECK_DIR)/check.log 2>&1; status=$$?; \
	  cat $(VIEWS_CHECK_DIR)/check.log; \
	  grep -q '^VIEWS CHECK PASS$$' $(VIEWS_CHECK_DIR)/check.log && test $$status = 0 || failed="$$failed wrapper"; \
	$(foreach check,$(VIEWS_PORT_CHECKS),$(call views_port_check,$(call field,$(check),1),$(call field,$(check),2),$(call field,$(check),3),$(call field,$(check),4)); \
	  status=$$?; grep -v '^read \|^\[INFO' $(VIEWS_CHECK_DIR)/ports_$(subst :,_,$(check)).log; \
	  grep -q '^PORT CHECK PASS' $(VIEWS_CHECK_DIR)/ports_$(subst :,_,$(check)).log && test $$status = 0 || failed="$$failed $(check)";) \
	$(foreach level,$(HANDOFF_LEVELS),$(PYTHON) scripts/check_lvs_netlist.py $(HANDOFF_DIR)/$(level).lvs.v \
	  $(call flow_results,$(HANDOFF_LAYOUT_$(level)))/6_final.def > $(VIEWS_CHECK_DIR)/lvs_$(level).log 2>&1; status=$$?; \
	  cat $(VIEWS_CHECK_DIR)/lvs_$(level).log; \
	  grep -q '^LVS NETLIST CHECK PASS$$' $(VIEWS_CHECK_DIR)/lvs_$(level).log && test $$status = 0 || failed="$$failed lvs-$(level)";) \
	if [ -n "$$failed" ]; then echo "views-check failed:$$failed"; exit 1; fi; echo "views-check passed"
