export DESIGN_NAME = bbf_lane
export DESIGN_NICKNAME = bbf_lane
export PLATFORM = ihp-sg13g2

export LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(LEVEL_DIR)/../..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export FLOW_COMMON = $(PROJECT_DIR)/flow/common

# INPUTS
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/bbf_lane/netlist.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/bbf_lane.flow.sdc

# MEMORIES
LANE_SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(LANE_SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(LANE_SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(LANE_SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(LANE_SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(LANE_SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS ?= slow fast

# FLOORPLAN
# The outline hook derives the die from these figures and the netlist's cell area. The state and
# gain SRAMs stand as the west and east walls, and the kick-parameter and covariance SRAMs lie
# along the south and north edges at opposite ends, so the logic between the walls is one region
# with no channel to cross. The SRAMs block every signal layer. Rows under 14 um beside a
# macro get no tap cells, so each wall leaves four rows free at one end.
export FP_UTILIZATION = 0.52
export FP_HALO = 15
export FP_WALL_ROWS = 4
export FP_MARGIN_X = 3.84
export FP_MARGIN_Y = 3.78
export FP_STATE_MEM = *state*
export FP_GAIN_MEM = *gain*
export FP_COV_MEM = *cov*
export FP_KPARAM_MEM = *kparam*
export FP_MACRO_FACING = $(FP_STATE_MEM):east $(FP_KPARAM_MEM):north $(FP_GAIN_MEM):west $(FP_COV_MEM):south
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MAKE_TRACKS = $(FLOW_COMMON)/tracks.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_COMMON)/check_supplies.tcl

# The keep-outs are the rows that the macro hook cuts, so the macro placer adds none of its own.
export MACRO_PLACE_HALO = 0 0

# Signals stay on Metal1 to Metal4, below the grid's Metal5 and TopMetal1.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4

# PINS
export IO_PLACER_V = Metal4
export IO_PLACER_H = Metal3
export FP_NORTH_PINS = clk rst_n ready smp_* cfg_* scan_* test_mode
export FP_SOUTH_PINS = kick_*
# Pins stand where release 1.2 has them (footprint check).
export FP_PIN_TABLE = $(PROJECT_DIR)/tests/footprint/bbf_lane.pins.tsv
export PRE_IO_PLACEMENT_TCL = $(FLOW_COMMON)/fixed_pins.tcl

# ABSTRACT
# The two-row top places the south row mirrored about the x axis (MX), which keeps every pin's x and
# maps the TopMetal1 supply pins onto themselves, so the abstract allows that symmetry.
export ABSTRACT_SYMMETRY = X

# SCAN
# Each reset flop is swapped for the scan flop of the same drive and outputs.
export SCAN_FLOP_MAP = sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2 \
  sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2
export SCAN_ENABLE = scan_en
export SCAN_CHAINS = clk:scan_in[0]:scan_out[0] clk:scan_in[1]:scan_out[1]
export SCAN_SYNC_FIRST_STAGE = *stage1*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_COMMON)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON)/place_repair.tcl

# PLACEMENT
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY_LB_ADDON = 0.20
export TNS_END_PERCENT = 100

# STAGES AFTER PLACEMENT
include $(LEVEL_DIR)/after_place.mk
