# HAND-OFF VIEWS AS THE CHIP READS THEM
# The views are read from the hand-off folder and the cells from the platform, never from the flow.
VIEWS_CHECK_DIR = $(BUILD)/views-check
VIEWS_CHECK_THREADS ?= 4
VIEWS_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2

.PHONY: views-check
views-check: $(BUILD)/views/bbf_top.lef $(BUILD)/views/bbf_top_slow.lib tests/views_wrapper.v scripts/check_views.tcl
	@mkdir -p $(VIEWS_CHECK_DIR)
	TECH_LEF=$(VIEWS_PLATFORM)/lef/sg13g2_tech.lef CELL_LEF=$(VIEWS_PLATFORM)/lef/sg13g2_stdcell.lef \
	  CELL_LIB=$(VIEWS_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  BLOCK_LEF=$(BUILD)/views/bbf_top.lef BLOCK_LIB=$(BUILD)/views/bbf_top_slow.lib WRAPPER=tests/views_wrapper.v \
	  $(LAYOUT_EXE) -exit -no_init -threads $(VIEWS_CHECK_THREADS) scripts/check_views.tcl \
	  > $(VIEWS_CHECK_DIR)/check.log 2>&1; status=$$?; \
	  cat $(VIEWS_CHECK_DIR)/check.log; \
	  grep -q '^VIEWS CHECK PASS$$' $(VIEWS_CHECK_DIR)/check.log && exit $$status; exit 1
