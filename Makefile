BUILD ?= build
PYTHON ?= python3
THREADS ?= 8

.PHONY: all cases model-check synth place layout sky130-ref views signoff signoff-lane signoff-top
all: place

# THE DELIVERED TOP: RELEASE 1.4 WITH PATCHES
# The delivered top is release 1.4 with the grow-damp open-loop phase (release 1.5) and the resets
# that assert at clock edges (release 1.7), whose flush also clears the sample FIFO's output valid
# (release 1.8). Release 1.4's RTL, model, bench and cases stay as they
# are; the changes to them stand as patches in eco/grow_damp, which are applied to a copy here. The copy keeps the project's folder names, and its
# design description names the copy's files. Its cases are made by the patched model at design.json's
# core period.
ECO = grow_damp
ECO_DIR = $(BUILD)/eco/$(ECO)
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_COPIED = rtl tb model tests scripts doc design.json

.PHONY: eco-src
eco-src: $(ECO_DIR)/design.json

$(ECO_DIR)/src.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_PATCHES) scripts/eco_design.py $$(git ls-files $(ECO_COPIED) 2>/dev/null || find $(ECO_COPIED) -type f) \
		> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(ECO_DIR)/design.json: $(ECO_DIR)/src.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	rm -rf $(ECO_SRC)/tests/mutants/*/__pycache__ $(ECO_SRC)/model/__pycache__
	$(foreach patch,$(ECO_PATCHES),patch -s -p1 -d $(ECO_SRC) < $(patch) &&) true
	cd $(ECO_SRC) && $(PYTHON) model/gen_cases.py --out tests/cases > /dev/null
	$(PYTHON) scripts/eco_design.py --source $(ECO_SRC) --output $@

# RELEASE 1.5'S CHANGE OF THE ROUTED TOP
# Release 1.5 was made as a change of release 1.4's routed top, checked by an XOR of its GDS with
# release 1.4's (scripts/gds_xor.py, scripts/gds_variant.py) and pictured by scripts/eco_picture.py.
# The changed top is now laid out from its netlist, so these stay in the tree outside the build; they
# run at commit 555375e of release 1.6 (README, section "Releases").

include tools/tools.mk

# MODEL AND EXPECTED STREAMS
# The cases are made at design.json's core period. CASES_PERIOD makes them at another period into
# CASES_OUT, since the committed cases must stay those of design.json, which model-check compares.
CASES_PERIOD =
CASES_OUT = $(if $(CASES_PERIOD),$(BUILD)/cases/period_$(CASES_PERIOD),tests/cases)
MODEL_CHECK_DIR = $(BUILD)/model_check

cases:
	$(PYTHON) model/gen_cases.py --out $(CASES_OUT) $(if $(CASES_PERIOD),--period-ns $(CASES_PERIOD))

model-check:
	$(PYTHON) -m pytest -q model/test_model.py
	$(PYTHON) model/refresh_check.py
	rm -rf $(MODEL_CHECK_DIR)/cases
	$(PYTHON) model/gen_cases.py --out $(MODEL_CHECK_DIR)/cases > /dev/null
	diff -r tests/cases $(MODEL_CHECK_DIR)/cases && echo "CASES MATCH THE MODEL"

# IMPLEMENTATION
# The own checks and the hand-off views read the top from build/flow/$(TOP_LAYOUT).
TOP_LAYOUT = bbf_top

synth: synth-lane synth-top
place: layout-lane layout-top
sky130-ref: synth-sky130

# HAND-OFF VIEWS
# The manifest is written again on every call, since the commit can change while the views do not.
HANDOFF_DIR = $(BUILD)/views
HANDOFF_LEVELS = bbf_lane bbf_top
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift

# Reset pins that reach flops straight from the pin in each mode, which get recovery and removal
# arcs. The top passes them by its synchronizers only in test mode. The lane has no synchronizer,
# since its reset comes from the top's, so its rst_n reaches its flops in both modes.
HANDOFF_RESETS_bbf_top_func =
HANDOFF_RESETS_bbf_top_shift = core_rst_n sample_rst_n reg_rst_n
HANDOFF_RESETS_bbf_lane_func = rst_n
HANDOFF_RESETS_bbf_lane_shift = rst_n

# Layout folder of each level under build/flow, whose sign-off stands under the same name.
HANDOFF_LAYOUT_bbf_lane = bbf_lane
HANDOFF_LAYOUT_bbf_top = $(TOP_LAYOUT)

# The spare cells are listed by kind and place from the routed DEF, without those in use.
define handoff_level
$(HANDOFF_DIR)/$(1).gds: $(call flow_work,$(2))/final.gds
$(HANDOFF_DIR)/$(1).lef: $(call flow_work,$(2))/views/$(1).lef
$(HANDOFF_DIR)/$(1).v: $(call flow_work,$(2))/views/$(1).v
$(HANDOFF_DIR)/$(1).lvs.v: $(call flow_work,$(2))/handoff/$(1).lvs.v
$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF_DIR)/$(1)_$(corner).lib: $(call flow_work,$(2))/views/$(1)_$(corner).lib
$(HANDOFF_DIR)/$(1)_$(corner).spef: $(call flow_work,$(2))/views/$(1)_$(corner).spef)
$(foreach mode,$(HANDOFF_MODES),
$(HANDOFF_DIR)/$(1).$(mode).sdc: constraints/$(1).$(mode).sdc design.json scripts/handoff_sdc.py)
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF_DIR)/$(1)_$(mode)_$(corner).lib: $(call flow_work,$(2))/handoff/$(1)_$(mode)_$(corner).lib
$(HANDOFF_DIR)/$(1).$(mode).$(corner).sdc: $(call flow_work,$(2))/handoff/$(1).$(mode).$(corner).sdc))

$(HANDOFF_DIR)/$(1).spares.tsv: $(call flow_work,$(2))/final.def scripts/spare_list.py
	@mkdir -p $$(@D)
	$(PYTHON) scripts/spare_list.py $$< --output $$@
endef

HANDOFF_SPARES = $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level).spares.tsv)

HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF_DIR)/$(level),.gds .lef .v .lvs.v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).lib .$(mode).$(corner).sdc))))
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level),$(HANDOFF_LAYOUT_$(level)))))

# The committed SDCs read the core period from design.json, which the hand-off copies carry as a value.
$(HANDOFF_FILES):
	@mkdir -p $(@D)
	$(if $(filter constraints/%,$<),$(PYTHON) scripts/handoff_sdc.py $< design.json $@,cp $< $@)

views: $(HANDOFF_FILES) $(HANDOFF_SPARES)
	$(PYTHON) scripts/views_manifest.py $(HANDOFF_DIR) --levels $(HANDOFF_LEVELS) \
		--corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES)

# SIGN-OFF
SIGNOFF_OUT = $(BUILD)/signoff
SIGNOFF_FLAGS ?=

# Release 1.8: the lane, release 1.4's top, the changed strip top and the two-row derivative, each
# with its own checks, views, footprint and spare reach, then the power of each at three corners;
# the changed top's own checks include the reset arrival skew check.
signoff: signoff-lane signoff-top own-checks views views-check spare-list-test footprint footprint-selftest spare-reach \
  signoff-eco2 own-checks-eco2 views-eco2 views-check-eco2 footprint-eco2 spare-reach-eco2 corner-power corner-power-eco2 \
  signoff-2x2 own-checks-2x2 views-2x2 views-check-2x2 footprint-2x2 spare-reach-2x2 corner-power-2x2

signoff-lane: layout-lane
	signoff run signoff/bbf_lane.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/bbf_lane

signoff-top: layout-top
	signoff run signoff/bbf_top.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/bbf_top

# The changed strip top, on the patched copy.
signoff-eco2: eco-src eco-synth eco-layout
	signoff run signoff/bbf_top_eco2.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/bbf_top_eco2

# CHANGED TOP
# The own checks, hand-off views, footprint and spare reach of the changed top are those of release
# 1.4's top, run with its layout, its sign-off and the patched copy. The lane and its views stay as
# they are.
ECO_CHECKS = TOP_LAYOUT=$(ECO_LEVEL) CHECKS_DIR=$(BUILD)/checks-eco2 CHECK_SOURCE=$(ECO_SRC) \
  CHECK_SKY130_TOP=$(ECO_SYNTH)/sky130/bbf_top/netlist.v FLAT_TIMING_DIR=$(BUILD)/checks-eco2/flat
ECO_VIEWS = TOP_LAYOUT=$(ECO_LEVEL) HANDOFF_DIR=$(BUILD)/views-eco2 VIEWS_CHECK_DIR=$(BUILD)/views-check-eco2 \
  CHECKS_DIR=$(BUILD)/checks-eco2

.PHONY: signoff-eco2 own-checks-eco2 reset-skew-eco2 views-eco2 views-check-eco2 footprint-eco2 spare-reach-eco2
.PHONY: corner-power-eco2
corner-power-eco2:
	$(MAKE) --no-print-directory corner-power CORNER_POWER_LEVELS="bbf_lane $(ECO_LEVEL)" CORNER_POWER_DIR=$(BUILD)/corner_power_eco2

own-checks-eco2: eco-src eco-reports reset-skew-eco2
	$(MAKE) --no-print-directory own-checks $(ECO_CHECKS)

# Release 1.4's top asserts its flush and core reset asynchronously, so the skewed resets run on
# the patched copy alone.
reset-skew-eco2: eco-src
	$(MAKE) --no-print-directory reset-skew reset-skew-selftest $(ECO_CHECKS)

views-eco2:
	$(MAKE) --no-print-directory views $(ECO_VIEWS)

views-check-eco2:
	$(MAKE) --no-print-directory views-check $(ECO_VIEWS)

footprint-eco2:
	$(MAKE) --no-print-directory footprint TOP_LAYOUT=$(ECO_LEVEL)

spare-reach-eco2:
	$(MAKE) --no-print-directory spare-reach $(ECO_VIEWS)

# TWO-ROW DERIVATIVE
# Release 1.6's top for the two-plane chip lays out the delivered top's netlist in two rows. Its
# own checks, views and spare reach are the strip's, run with its layout, its sign-off and the patched
# copy; the checks that depend on the RTL alone ran with the changed top. Its channels are checked
# as two rows, and its footprint against its own pin table.
D2_LEVEL = bbf_top_2x2
D2_CHECKS = TOP_LAYOUT=$(D2_LEVEL) CHECKS_DIR=$(BUILD)/checks-2x2 CHECK_SOURCE=$(ECO_SRC) \
  CHECK_SKY130_TOP=$(ECO_SYNTH)/sky130/bbf_top/netlist.v FLAT_TIMING_DIR=$(BUILD)/checks-2x2/flat
D2_VIEWS = TOP_LAYOUT=$(D2_LEVEL) HANDOFF_DIR=$(BUILD)/views-2x2 VIEWS_CHECK_DIR=$(BUILD)/views-check-2x2 \
  CHECKS_DIR=$(BUILD)/checks-2x2

.PHONY: signoff-2x2 own-checks-2x2 views-2x2 views-check-2x2 footprint-2x2 spare-reach-2x2 corner-power-2x2
.PHONY: channels-2x2 channels-2x2-selftest pin-plan-2x2
signoff-2x2: eco-src eco-synth layout-top-2x2
	signoff run signoff/$(D2_LEVEL).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(D2_LEVEL)

own-checks-2x2: eco-src eco-synth layout-top-2x2 channels-2x2 channels-2x2-selftest
	$(MAKE) --no-print-directory kit-names latency four-state scan-shift stream-identity drop-checks flat-timing boundary \
	  $(D2_CHECKS)

views-2x2:
	$(MAKE) --no-print-directory views $(D2_VIEWS)

views-check-2x2:
	$(MAKE) --no-print-directory views-check $(D2_VIEWS)

spare-reach-2x2:
	$(MAKE) --no-print-directory spare-reach $(D2_VIEWS)

corner-power-2x2:
	$(MAKE) --no-print-directory corner-power CORNER_POWER_LEVELS="bbf_lane $(D2_LEVEL)" CORNER_POWER_DIR=$(BUILD)/corner_power_2x2

footprint-2x2:
	@status=0; $(footprint) check $(FOOTPRINT_LEF_bbf_lane) tests/footprint/bbf_lane.pins.tsv || status=1; \
	  $(footprint) check $(call flow_work,$(D2_LEVEL))/views/bbf_top.lef tests/footprint/$(D2_LEVEL).pins.tsv || status=1; \
	  exit $$status

# CHANNELS OF THE TWO ROWS
# Plain channels at most 40 um, the column between the lane columns a named region, and each band at
# least the height that its east-west load asks for ("Antares-BBF specification", section "Two-row
# floorplan"). The self-test moves lane 2 24 um east in a copy of the DEF, which widens the south row's
# west channel to 63.84 um, and lowers the north row 120 um into the middle band; both must fail.
D2_BANDS = --band south=$(D2_BAND_SOUTH) --band middle=$(D2_BAND_MIDDLE) --band north=$(D2_BAND_NORTH)
D2_BAND_SOUTH = 53
D2_BAND_MIDDLE = 80
D2_BAND_NORTH = 53
D2_CHANNELS_DIR = $(BUILD)/checks-2x2/channels
SRAM_LEF_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
channels_2x2 = $(PYTHON) scripts/check_channels.py --rows 2 --region column $(D2_BANDS) \
  --lef $(call flow_work,bbf_lane)/views/bbf_lane.lef $(SRAM_LEF_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

D2_CHANNELS_STAGE = 6_final
D2_CHANNELS_DEF = $(call flow_results,$(D2_LEVEL))/$(D2_CHANNELS_STAGE).def

channels-2x2:
	$(channels_2x2) --def $(D2_CHANNELS_DEF)

channels-2x2-selftest:
	@rm -rf $(D2_CHANNELS_DIR) && mkdir -p $(D2_CHANNELS_DIR)
	$(PYTHON) scripts/def_move.py $(D2_CHANNELS_DEF) --output $(D2_CHANNELS_DIR)/wide_channel.def \
	  --move u_lane2 24 0
	$(PYTHON) scripts/def_move.py $(D2_CHANNELS_DEF) --output $(D2_CHANNELS_DIR)/low_row.def \
	  --move u_lane0 0 -120 --move u_lane1 0 -120
	@$(channels_2x2) --def $(D2_CHANNELS_DIR)/wide_channel.def > $(D2_CHANNELS_DIR)/wide_channel.log 2>&1; \
	  echo $$? > $(D2_CHANNELS_DIR)/wide_channel.status; grep '^FAIL' $(D2_CHANNELS_DIR)/wide_channel.log
	@$(channels_2x2) --def $(D2_CHANNELS_DIR)/low_row.def > $(D2_CHANNELS_DIR)/low_row.log 2>&1; \
	  echo $$? > $(D2_CHANNELS_DIR)/low_row.status; grep '^FAIL' $(D2_CHANNELS_DIR)/low_row.log
	@if grep -qx 1 $(D2_CHANNELS_DIR)/wide_channel.status \
	  && test "$$(grep -c '^FAIL' $(D2_CHANNELS_DIR)/wide_channel.log)" = 1 \
	  && grep -q '^FAIL south row: west channel to u_lane2 *63.84 um' $(D2_CHANNELS_DIR)/wide_channel.log \
	  && grep -qx 1 $(D2_CHANNELS_DIR)/low_row.status \
	  && grep -q '^FAIL middle band *50.10 um' $(D2_CHANNELS_DIR)/low_row.log; then \
	  echo "CHANNELS SELF-TEST PASS"; else echo "CHANNELS SELF-TEST FAIL"; exit 1; fi

# ORIENTATION ITEM OF THE FLOORPLAN CHECK
# The placed derivative checked against a copy of the lane's abstract without its SYMMETRY statement,
# which allows R0 alone, must fail on the two mirrored lanes and nothing else.
D2_CHECK_SELFTEST_DIR = $(BUILD)/checks-2x2/floorplan_selftest
D2_LEFS = $(shell $(call flow_run,$(D2_LEVEL)) LANE_TIMING=own -s print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS 2>/dev/null \
  | $(flow_value))

.PHONY: top-2x2-check-selftest
top-2x2-check-selftest: top-2x2-def
	@rm -rf $(D2_CHECK_SELFTEST_DIR) && mkdir -p $(D2_CHECK_SELFTEST_DIR)
	grep -v '^ *SYMMETRY ' $(call flow_work,bbf_lane)/views/bbf_lane.lef > $(D2_CHECK_SELFTEST_DIR)/bbf_lane.lef
	@$(PYTHON) scripts/check_floorplan.py --config flow/$(D2_LEVEL)/config.mk --limits signoff/$(D2_LEVEL).limits.toml \
	  --pending signoff/pending --floorplan $(call flow_results,$(D2_LEVEL))/2_floorplan.def \
	  --def $(call flow_results,$(D2_LEVEL))/3_place.def \
	  $(foreach lef,$(D2_LEFS),--lef $(if $(filter %/bbf_lane.lef,$(lef)),$(D2_CHECK_SELFTEST_DIR)/bbf_lane.lef,$(lef))) \
	  > $(D2_CHECK_SELFTEST_DIR)/check.log 2>&1; echo $$? > $(D2_CHECK_SELFTEST_DIR)/check.status; \
	  grep '^FAIL' $(D2_CHECK_SELFTEST_DIR)/check.log
	@if grep -qx 1 $(D2_CHECK_SELFTEST_DIR)/check.status && test "$$(grep -c '^FAIL' $(D2_CHECK_SELFTEST_DIR)/check.log)" = 2 \
	  && grep -q '^FAIL  u_lane2 FS: bbf_lane allows N (SYMMETRY none)' $(D2_CHECK_SELFTEST_DIR)/check.log \
	  && grep -q '^FAIL  u_lane3 FS: bbf_lane allows N (SYMMETRY none)' $(D2_CHECK_SELFTEST_DIR)/check.log; then \
	  echo "FLOORPLAN CHECK SELF-TEST PASS"; else echo "FLOORPLAN CHECK SELF-TEST FAIL"; exit 1; fi

# The first pin plan of the derivative's outline, from the strip's pin table. The committed table
# is the footprint of the first routed derivative, whose pins the plan placed.
pin-plan-2x2:
	@mkdir -p $(BUILD)/checks-2x2
	$(PYTHON) scripts/pin_plan.py tests/footprint/bbf_top.pins.tsv --size 3190.56 1999.62 \
	  --centre north=1360 --centre south=1823.52 --centre west=1000 --output $(BUILD)/checks-2x2/pin_plan.tsv

# POWER AT ANOTHER CORE PERIOD
# The copy sets the core period in every design description, the patched copy's too, and reads this
# build's layouts through links. Run alone, the top's power check counts each lane by its Liberty
# view, which has no power, so the block is added up from the lane's run and the top's own cells.
POWER_PERIOD = 7.272
POWER_PERIOD_DIR = $(BUILD)/period_power/$(POWER_PERIOD)
POWER_PERIOD_TOP = $(ECO_LEVEL)

.PHONY: period-power
period-power: eco-src
	$(PYTHON) scripts/period_copy.py --period-ns $(POWER_PERIOD) --build $(BUILD) --patched eco/$(ECO) --out $(POWER_PERIOD_DIR)
	cd $(POWER_PERIOD_DIR) && signoff run signoff/bbf_lane.toml --only parasitics,power -j $(THREADS) --out build/signoff/bbf_lane
	cd $(POWER_PERIOD_DIR) && signoff run signoff/$(POWER_PERIOD_TOP).toml --only parasitics,power -j $(THREADS) \
	  --out build/signoff/$(POWER_PERIOD_TOP)
	$(PYTHON) scripts/period_power.py --period-ns $(POWER_PERIOD) --lane $(POWER_PERIOD_DIR)/build/signoff/bbf_lane \
	  --top $(POWER_PERIOD_DIR)/build/signoff/$(POWER_PERIOD_TOP)

.PHONY: spare-list-test spare-reach
# Farthest flop of each level from the nearest free spare of each kind.
spare-reach: views
	@mkdir -p $(CHECKS_DIR)
	$(foreach level,$(HANDOFF_LEVELS),$(PYTHON) scripts/spare_reach.py $(call flow_work,$(HANDOFF_LAYOUT_$(level)))/final.def \
	  $(HANDOFF_DIR)/$(level).spares.tsv | tee $(CHECKS_DIR)/$(level).spare_reach.tsv &&) true

# A routed DEF with one used and one free cluster, whose list must leave out the used cells.
spare-list-test:
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/spare_list.py tests/spares/used_spares.def --output $(CHECKS_DIR)/used_spares.tsv
	diff tests/spares/used_spares.tsv $(CHECKS_DIR)/used_spares.tsv && echo "SPARE LIST TEST PASS"

# FOOTPRINT
# Both levels' abstracts must keep the outline, pins and obstruction layers of release 1.2, whose
# tables stand in tests/footprint. The self-test writes a table of the top's LEF, moves one signal
# pin of a copy by one Metal4 track and passes only if the check fails on that pin alone. It uses a
# table of its own so that a build that differs from release 1.2 cannot mask the result.
FOOTPRINT_LEF_bbf_lane = $(call flow_work,bbf_lane)/views/bbf_lane.lef
FOOTPRINT_LEF_bbf_top = $(call flow_work,$(TOP_LAYOUT))/views/bbf_top.lef
FOOTPRINT_SELFTEST_DIR = $(BUILD)/checks/footprint_selftest
footprint = $(PYTHON) scripts/footprint.py

.PHONY: footprint footprint-selftest
footprint:
	@status=0; $(foreach level,bbf_lane bbf_top,\
	  $(footprint) check $(FOOTPRINT_LEF_$(level)) tests/footprint/$(level).pins.tsv || status=1;) exit $$status

footprint-selftest:
	@rm -rf $(FOOTPRINT_SELFTEST_DIR) && mkdir -p $(FOOTPRINT_SELFTEST_DIR)
	$(footprint) table $(FOOTPRINT_LEF_bbf_top) --output $(FOOTPRINT_SELFTEST_DIR)/bbf_top.pins.tsv
	$(footprint) move $(FOOTPRINT_LEF_bbf_top) kick_valid --dx 0.48 --output $(FOOTPRINT_SELFTEST_DIR)/moved_pin.lef
	$(footprint) check $(FOOTPRINT_LEF_bbf_top) $(FOOTPRINT_SELFTEST_DIR)/bbf_top.pins.tsv
	@$(footprint) check $(FOOTPRINT_SELFTEST_DIR)/moved_pin.lef $(FOOTPRINT_SELFTEST_DIR)/bbf_top.pins.tsv \
	  > $(FOOTPRINT_SELFTEST_DIR)/moved_pin.log; echo $$? > $(FOOTPRINT_SELFTEST_DIR)/moved_pin.status; \
	  cat $(FOOTPRINT_SELFTEST_DIR)/moved_pin.log
	@if grep -qx 1 $(FOOTPRINT_SELFTEST_DIR)/moved_pin.status && grep -qx 'FOOTPRINT FAIL' $(FOOTPRINT_SELFTEST_DIR)/moved_pin.log \
	  && test "$$(grep '^FAIL ' $(FOOTPRINT_SELFTEST_DIR)/moved_pin.log | cut -d ' ' -f 2-4 | sort -u)" = "pin kick_valid moved:"; then \
	  echo "FOOTPRINT SELF-TEST PASS"; else echo "FOOTPRINT SELF-TEST FAIL"; exit 1; fi

# CONTINUOUS INTEGRATION
.PHONY: ci-model ci-signoff-lane ci-signoff-top ci-signoff-eco2 ci-lane-place ci-lane-floorplan ci-lane-equivalence ci-early-lane ci-early-top
.PHONY: ci-signoff-2x2 ci-early-2x2 ci-floorplan-2x2

ci-model: model-check

ci-signoff-lane:
	signoff run signoff/bbf_lane.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/signoff-lane

ci-signoff-top:
	signoff run signoff/bbf_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/signoff-top

ci-signoff-eco2: eco-src
	signoff run signoff/bbf_top_eco2.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/signoff-eco2

# The lane's placement with its gate, and the gate's self-test on one unconstrained endpoint.
ci-lane-place: lane-place lane-def lane-gate lane-gate-selftest

ci-lane-floorplan: lane-check

ci-lane-equivalence: equivalence-lane

ci-early-lane: lane-def
	signoff run signoff/bbf_lane.toml --early $(LANE_RESULTS)/3_place.def --out $(BUILD)/ci/early-lane

ci-early-top: synth-top
	signoff run signoff/bbf_top.toml --early $(SYNTH_DIR)/bbf_top/netlist.v --out $(BUILD)/ci/early-top

# The two-row derivative: its sign-off's lock, design and bench checks, its constraints on the
# synthesized netlist, and its floorplan and channel checks with their self-tests on the placed
# layout, which needs the routed lane's views.
ci-signoff-2x2: eco-src
	signoff run signoff/bbf_top_2x2.toml --only lock,design,bench --out $(BUILD)/ci/signoff-2x2

ci-early-2x2: eco-src eco-synth
	signoff run signoff/bbf_top_2x2.toml --early $(ECO_SYNTH)/bbf_top/netlist.v --out $(BUILD)/ci/early-2x2

ci-floorplan-2x2: eco-src
	$(MAKE) --no-print-directory top-2x2-check top-2x2-check-selftest
	$(MAKE) --no-print-directory channels-2x2 channels-2x2-selftest D2_CHANNELS_STAGE=3_place

