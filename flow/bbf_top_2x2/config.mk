# The two-row derivative of the top for the two-plane chip's 3,200 x 2,000 um slot. The netlist is the
# delivered top's, that of the changed strip top ("Antares-BBF specification", section "Release 1.6:
# the two-row derivative"); only the layout differs from the strip. The settings after placement are the strip's.
export DESIGN_NAME = bbf_top
export DESIGN_NICKNAME = bbf_top_2x2
export PLATFORM = ihp-sg13g2

export LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(LEVEL_DIR)/../..)
comma := ,
space := $(subst ,, )
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LANE_VIEWS = $(PROJECT_DIR)/build/flow/bbf_lane/views
export FLOW_COMMON = $(PROJECT_DIR)/flow/common
STRIP_DIR = $(PROJECT_DIR)/flow/bbf_top

# INPUTS
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/eco/grow_damp/synth/bbf_top/netlist.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/bbf_top.flow.sdc

# MACROS
TOP_SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(TOP_SRAMS),$(SRAM_DIR)/lef/$(m).lef) $(LANE_VIEWS)/bbf_lane.lef
export ADDITIONAL_GDS = $(foreach m,$(TOP_SRAMS),$(SRAM_DIR)/gds/$(m).gds) \
  $(PROJECT_DIR)/build/flow/bbf_lane/final.gds
# The lane's budget views in the layout stages, its own views in reports and views, as in the strip.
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
# West region, a plain channel, then two rows of two lanes with the column region between the lane
# columns, and three bands: south, middle (between the rows) and north. Sizes and loads are derived in
# the specification's section "Two-row floorplan". A 39.84 um column channel would carry at least 89
# nets (lane 3's transport, the merged word, sample_clk and lane 3's clock) against 83 tracks, 80% of
# its 104, so the lane columns stand 120 um apart around a placed column region: die 3190.56 um wide.
# Each band is 45 rows (170.1 um), over twice the least heights of 53, 80 and 53 um that the east-west
# loads ask for, which makes the die 1999.62 um tall.
export FP_WEST_REGION = 416.64
export FP_CHANNEL = 40
export FP_COLUMN = 120
export FP_BAND_SOUTH = 170.1
export FP_BAND_MIDDLE = 170.1
export FP_BAND_NORTH = 170.1
export FP_DIE_WIDTH_MAX = 3200
export FP_DIE_HEIGHT_MAX = 2000
export FP_HALO = 15
export FP_MARGIN_X = 3.84
export FP_MARGIN_Y = 3.78
export FP_LANES = u_lane*
export FP_LANE_MASTER = bbf_lane
export FP_NORTH_ROW = u_lane0 u_lane1
export FP_NORTH_ORIENT = R0
export FP_SOUTH_ROW = u_lane2 u_lane3
export FP_SOUTH_ORIENT = MX
# Unit boxes, each NAME=X0:Y0:X1:Y1=PATTERNS in um of the die, in order: a cell joins the first box
# whose pattern its name matches, brackets written as parentheses, and gates follow the registers of
# their nets (FP_REGION_FANOUT, FP_REGION_ROUNDS). Each box holds its unit's cells at about half
# density and stops 60 um short of the lane edge.
#   dealing: sample FIFO and distributor, 50,100 um2, in the north band under the sample pins.
#   kick_fifo: kick FIFO and kick output registers, 46,000 um2, in the south band over the kick pins.
#   transport2, transport3: the south row's transport registers (bunch bits 14 to 27, data bits 24 to
#   47, valid bits 2 and 3) under lane 2's and lane 3's input pins.
D2_SOUTH2_TRANSPORT = u_distributor.smp_valid(2)* u_distributor.smp_bunch([1][4-9])* u_distributor.smp_bunch(20)* \
  u_distributor.smp_data([2][4-9])* u_distributor.smp_data([3][0-5])*
D2_SOUTH3_TRANSPORT = u_distributor.smp_valid(3)* u_distributor.smp_bunch([2][1-7])* \
  u_distributor.smp_data([3][6-9])* u_distributor.smp_data([4][0-7])*
export FP_REGIONS = kick_fifo=1350:3.78:2250:108.78=u_kick_fifo.* \
  transport2=580:113.88:1040:173.88=$(subst $(space),$(comma),$(strip $(D2_SOUTH2_TRANSPORT))) \
  transport3=2000:113.88:2460:173.88=$(subst $(space),$(comma),$(strip $(D2_SOUTH3_TRANSPORT))) \
  dealing=960:1885.74:1760:1995.84=u_sample_fifo.*,u_distributor.*
export FP_REGION_FANOUT = 16
export FP_REGION_ROUNDS = 6
export FP_COLUMN_REGION = column
# The column's entrance into each row is kept free of cells for 80 um, the depth to which the
# placer piled the merge's logic into the tracks of the through-nets (specification, section
# "Two-row floorplan").
export FP_COLUMN_KEEPOUT = 80
export FP_CAPTURE_MEM = *capture*
export FP_MACRO_FACING = *capture0*:north *capture1*:south
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MAKE_TRACKS = $(FLOW_COMMON)/tracks.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_COMMON)/check_supplies.tcl
export MACRO_PLACE_HALO = 0 0

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PINS
# The ADC receiver's pins on the north edge over the sample FIFO, the DAC driver's on the south edge
# under the column region, the housekeeping block's on the west edge; each edge keeps the strip's pin
# order and spacing (scripts/pin_plan.py).
export IO_PLACER_V = Metal4
export IO_PLACER_H = Metal5
export FP_NORTH_PINS = sample_*
export FP_SOUTH_PINS = kick_*
export FP_WEST_PINS = core_clk core_rst_n reg_* scan_* test_mode
export FP_PIN_TABLE = $(PROJECT_DIR)/tests/footprint/bbf_top_2x2.pins.tsv
export PRE_IO_PLACEMENT_TCL = $(FLOW_COMMON)/fixed_pins.tcl

# SCAN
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
# The strip's units and both FIFOs, each of which stands alone in its part of a band or region, so
# that no top flop is far from a free spare of each kind.
export SPARE_UNITS = u_regs u_reg_port u_capture u_kick_merge u_distributor u_kick_fifo u_sample_fifo
export SPARE_CLUSTERS = 50
# The clusters follow the dense units (both FIFOs and the distributor draw 22 of the 50), and the
# capture's read registers in the west region stood 480 to 500 um from the nearest spare, so more
# clusters are added until every flop has one within 250 um; legalization moves a cluster a few um.
export SPARE_REACH = 250
# PLACEMENT
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export TNS_END_PERCENT = 100

# STAGES AFTER PLACEMENT
include $(LEVEL_DIR)/after_place.mk
