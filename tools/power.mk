# WORKLOAD POWER AT EVERY CORNER
# The sign-off's layout, extraction, port drivers and activity of each level are read from
# build/signoff. OpenROAD runs the analysis, as it does in the sign-off. laypnr counts the
# unconditional internal power table of a flop's clock pin only in the states that its
# conditional tables leave open, where OpenROAD adds it in every state, so laypnr's typical figure
# of the lane came out 9.9% under the sign-off's on the same inputs, beyond the 1% allowed.
CORNER_POWER_DIR = $(BUILD)/corner_power
CORNER_POWER_THREADS ?= 4
CORNER_POWER_EXE ?= openroad
CORNER_POWER_TIMEOUT ?= 900
CORNER_POWER_LEVELS = bbf_lane bbf_top
CORNER_POWER_CORNERS = slow typ fast
CORNER_POWER_SRAMS = $(SRAM_LIB_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist \
  $(SIGNOFF_DIR)/bbf_lane/liberty$(CELL_LIB_DIR)/RM_IHPSG13_1P_256x48_c2_bm_bist \
  $(SRAM_LIB_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist

power_cell_corner = $(if $(filter slow,$(1)),slow_1p08V_125C,$(if $(filter fast,$(1)),fast_1p32V_m40C,typ_1p20V_25C))
power_sram_corner = $(if $(filter fast,$(1)),fast_1p32V_m55C,$(call power_cell_corner,$(1)))
power_macro_libs = $(foreach sram,$(CORNER_POWER_SRAMS),$(CORNER_POWER_DIR)/liberty/$(notdir $(sram))_$(call power_sram_corner,$(1)).lib) \
  $(if $(filter bbf_top%,$(2)),$(CORNER_POWER_DIR)/liberty/bbf_lane_$(1).lib)

# Argument: corner. With the clocked read arcs of the SRAMs and the lane, the timer replaced the
# activity set on 863 pins of the lane behind the SRAM outputs, and the typical figure fell by
# 1.4%. The copies make these arcs combinational, as the sign-off does for its typical figure.
# No delay is reported here.
define corner_power_libs
	$(foreach sram,$(CORNER_POWER_SRAMS),
	sed 's/timing_type *: *rising_edge *;/timing_type : combinational ;/' \
	  $(sram)_$(call power_sram_corner,$(1)).lib > $(CORNER_POWER_DIR)/liberty/$(notdir $(sram))_$(call power_sram_corner,$(1)).lib)
	sed 's/timing_type *: *rising_edge *;/timing_type : combinational ;/' \
	  $(call flow_work,bbf_lane)/views/bbf_lane_$(1).lib > $(CORNER_POWER_DIR)/liberty/bbf_lane_$(1).lib

endef

# Arguments: level, corner.
define corner_power_run
	LIBERTY="$(CELL_LIB_DIR)/sg13g2_stdcell_$(call power_cell_corner,$(2)).lib $(call power_macro_libs,$(2),$(1))" \
	  LAYOUT=$(SIGNOFF_DIR)/$(1)/layout/final.odb \
	  SPEF=$(SIGNOFF_DIR)/$(1)/parasitics/$(call power_cell_corner,$(2)).spef \
	  PORTS=$(SIGNOFF_DIR)/$(1)/power/ports.sdc ACTIVITY=$(SIGNOFF_DIR)/$(1)/activity/activity.tcl \
	  PARTITIONS=bbf_lane REPORT=$(CORNER_POWER_DIR)/$(1)_$(2).rpt \
	  timeout $(CORNER_POWER_TIMEOUT) $(CORNER_POWER_EXE) -no_splash -exit -no_init -threads $(CORNER_POWER_THREADS) scripts/corner_power.tcl \
	  > $(CORNER_POWER_DIR)/$(1)_$(2).log 2>&1 || { status=$$?; tail -n 5 $(CORNER_POWER_DIR)/$(1)_$(2).log; \
	  echo "power of $(1) at $(2) ended with status $$status"; exit 1; }

endef

.PHONY: corner-power
corner-power:
	@rm -rf $(CORNER_POWER_DIR)
	@mkdir -p $(CORNER_POWER_DIR)/liberty
	$(foreach corner,$(CORNER_POWER_CORNERS),$(call corner_power_libs,$(corner)))
	$(foreach corner,$(CORNER_POWER_CORNERS),$(foreach level,$(CORNER_POWER_LEVELS),\
	  $(call corner_power_run,$(level),$(corner))))
	$(PYTHON) scripts/corner_power.py --reports $(CORNER_POWER_DIR) --signoff $(SIGNOFF_DIR) \
	  --levels $(CORNER_POWER_LEVELS) --corners $(CORNER_POWER_CORNERS) --typical typ \
	  --tsv $(CORNER_POWER_DIR)/corner_power.tsv
