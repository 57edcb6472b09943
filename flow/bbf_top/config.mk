export DESIGN_NAME = bbf_top
export DESIGN_NICKNAME = bbf_top
export PLATFORM = ihp-sg13g2

export LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(LEVEL_DIR)/../..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LANE_VIEWS = $(PROJECT_DIR)/build/flow/bbf_lane/views
export FLOW_COMMON = $(PROJECT_DIR)/flow/common

# INPUTS
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/bbf_top/netlist.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/bbf_top.flow.sdc

# MACROS
# The routed lane enters as its abstract, its timing view at each corner and its layout.
TOP_SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(TOP_SRAMS),$(SRAM_DIR)/lef/$(m).lef) $(LANE_VIEWS)/bbf_lane.lef
export ADDITIONAL_GDS = $(foreach m,$(TOP_SRAMS),$(SRAM_DIR)/gds/$(m).gds) \
  $(PROJECT_DIR)/build/flow/bbf_lane/final.gds
# The layout stages time the lane by its budget views, in which each functional pin takes the lane's
# whole half period, so that repair holds the top to its own half ("Antares-BBF specification",
# section "Lane boundary"). Reports and views take the lane's own views (LANE_TIMING = own).
LANE_TIMING ?= budget
LANE_TIMING_VIEWS = $(if $(filter own,$(LANE_TIMING)),$(LANE_VIEWS),$(PROJECT_DIR)/build/flow/bbf_lane/budget)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(TOP_SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) \
  $(LANE_TIMING_VIEWS)/bbf_lane_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach m,$(TOP_SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) \
  $(LANE_TIMING_VIEWS)/bbf_lane_fast.lib
export ADDITIONAL_TYP_LIBS = $(foreach m,$(TOP_SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib) \
  $(LANE_VIEWS)/bbf_lane_typ.lib
export CORNERS ?= slow fast

# FLOORPLAN
# The outline hook derives the die from the lane abstract and these figures. The lanes block every
# signal layer, so the bands carry all east-west traffic on Metal3 and Metal5 alone. At 120 um the
# north band overflowed by about 60 tracks between lane 0 and lane 1, where the register bus and
# the fill-mask words pass. FP_BAND is the least band, and the outline makes both bands taller
# where the 5:1 aspect of the strip asks for it.
# The west region is exactly as wide as the capture SRAMs, and the channel is rounded down to the
# site grid, so that no channel, the one before lane 0 included, is wider than 40 um.
export FP_WEST_REGION = 416.64
export FP_CHANNEL = 40
export FP_BAND = 150
export FP_HALO = 15
export FP_ASPECT = 5
export FP_ASPECT_TOLERANCE = 0.10
export FP_MARGIN_X = 3.84
export FP_MARGIN_Y = 3.78
export FP_LANES = u_lane*
export FP_LANE_MASTER = bbf_lane
export FP_CAPTURE_MEM = *capture*
export FP_MACRO_FACING = *capture0*:north *capture1*:south
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MAKE_TRACKS = $(FLOW_COMMON)/tracks.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_COMMON)/check_supplies.tcl

# The keep-outs are the rows that the macro hook cuts, so the macro placer adds none of its own.
export MACRO_PLACE_HALO = 0 0

# Signals stay on Metal1 to Metal5, below the grid's TopMetal1 and TopMetal2.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PINS
export IO_PLACER_V = Metal4
export IO_PLACER_H = Metal5
export FP_NORTH_PINS = sample_*
export FP_SOUTH_PINS = kick_*
export FP_WEST_PINS = core_clk core_rst_n reg_* scan_* test_mode
# Pins stand where release 1.2 has them (footprint check).
export FP_PIN_TABLE = $(PROJECT_DIR)/tests/footprint/bbf_top.pins.tsv
export PRE_IO_PLACEMENT_TCL = $(FLOW_COMMON)/fixed_pins.tcl

# SCAN
# Chains 0 to 7 run through the lanes, two each; the top's own flops form chains 8 to 11 by clock.
export SCAN_FLOP_MAP = sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2 \
  sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2
export SCAN_ENABLE = scan_en
export SCAN_CHAINS = core_clk:scan_in[8]:scan_out[8] core_clk:scan_in[9]:scan_out[9] \
  sample_clk:scan_in[10]:scan_out[10] reg_clk:scan_in[11]:scan_out[11]
export SCAN_BLOCK_CHAINS = u_lane0:0 u_lane1:2 u_lane2:4 u_lane3:6
export SCAN_SYNC_FIRST_STAGE = *stage1*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_COMMON)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON)/place_repair.tcl

# SPARE CELLS
# A later change most likely touches the register file, the capture, the merge or the distributor,
# so the spare clusters stand amid their cells rather than on a grid over the bands.
export SPARE_UNITS = u_regs u_reg_port u_capture u_kick_merge u_distributor
# The gated top has fewer logic cells, and one cluster in 800 of them gave 13 clusters over the
# 5.8 mm of the bands, with distributor flops 650 um from the nearest spare (run 018). The 36
# clusters of release 1.2 left a distributor flop 357 um from the nearest spare on the 150 MHz
# placement, and the reach falls with the square root of the count, so the top takes 50.
export SPARE_CLUSTERS = 50

# PLACEMENT
# The bands are mostly empty, so a high density keeps each unit's cells together.
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export TNS_END_PERCENT = 100

# STAGES AFTER PLACEMENT
include $(LEVEL_DIR)/after_place.mk
