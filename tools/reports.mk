# WORST PATHS OF THE SIGNED-OFF LAYOUTS
# The paths are read from what the sign-off command left in build/signoff: its netlists, extracted
# parasitics and effective constraints. Its copy of the 256x48 SRAM Liberty is used, because the
# kit's gives one capacitance limit as a string.
WORST_PATHS_DIR = $(BUILD)/worst_paths
WORST_PATHS_THREADS ?= 4
SIGNOFF_DIR = $(BUILD)/signoff
CELL_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
corner_name = $(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m40C)
sram_corner = $(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m55C)
worst_paths_libs = $(CELL_LIB_DIR)/sg13g2_stdcell_$(call corner_name,$(1)).lib \
  $(SIGNOFF_DIR)/bbf_lane/liberty$(CELL_LIB_DIR)/RM_IHPSG13_1P_256x48_c2_bm_bist_$(call sram_corner,$(1)).lib \
  $(SRAM_LIB_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist_$(call sram_corner,$(1)).lib \
  $(SRAM_LIB_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist_$(call sram_corner,$(1)).lib

# Arguments: level, mode, corner.
define worst_paths_level
	LIBERTY="$(call worst_paths_libs,$(3)) $(if $(filter bbf_top,$(1)),$(call flow_work,bbf_lane)/views/bbf_lane_$(3).lib)" \
	  NETLIST=$(SIGNOFF_DIR)/$(1)/layout/final.v DESIGN=$(1) \
	  SPEF=$(SIGNOFF_DIR)/$(1)/parasitics/$(call corner_name,$(3)).spef \
	  SDC=$(SIGNOFF_DIR)/$(1)/timing/$(2)/$(call corner_name,$(3))/effective.sdc \
	  REPORT=$(WORST_PATHS_DIR)/$(1)_$(2)_$(3).rpt \
	  $(LAYOUT_EXE) -exit -no_init -threads $(WORST_PATHS_THREADS) scripts/worst_paths.tcl \
	  > $(WORST_PATHS_DIR)/$(1)_$(2)_$(3).log 2>&1 || { tail -n 5 $(WORST_PATHS_DIR)/$(1)_$(2)_$(3).log; exit 1; }

endef

# Argument: corner. The flat run reads the lane's parasitics into each lane instance.
define worst_paths_flat
	LIBERTY="$(call worst_paths_libs,$(1))" \
	  NETLIST="$(SIGNOFF_DIR)/bbf_top/layout/final.v $(SIGNOFF_DIR)/bbf_lane/layout/final.v" DESIGN=bbf_top \
	  SPEF=$(SIGNOFF_DIR)/bbf_top/parasitics/$(call corner_name,$(1)).spef \
	  LANE_SPEF=$(SIGNOFF_DIR)/bbf_lane/parasitics/$(call corner_name,$(1)).spef REGISTER_BUS_TOP_SHARE=$(REGISTER_BUS_TOP_SHARE) \
	  SDC=$(SIGNOFF_DIR)/bbf_top/timing/func/$(call corner_name,$(1))/effective.sdc \
	  REPORT=$(WORST_PATHS_DIR)/flat_func_$(1).rpt \
	  $(LAYOUT_EXE) -exit -no_init -threads $(WORST_PATHS_THREADS) scripts/worst_paths.tcl \
	  > $(WORST_PATHS_DIR)/flat_func_$(1).log 2>&1 || { tail -n 5 $(WORST_PATHS_DIR)/flat_func_$(1).log; exit 1; }

endef

.PHONY: worst-paths
worst-paths:
	@mkdir -p $(WORST_PATHS_DIR)
	$(foreach corner,slow fast,$(foreach mode,func shift,$(foreach level,bbf_lane bbf_top,\
	  $(call worst_paths_level,$(level),$(mode),$(corner)))))
	$(foreach corner,slow fast,$(call worst_paths_flat,$(corner)))
	@echo "worst paths in $(WORST_PATHS_DIR)"
