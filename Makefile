BUILD ?= build
PYTHON ?= python3
THREADS ?= 8

.PHONY: all cases model-check synth place layout sky130-ref views signoff signoff-lane signoff-top
all: place

include tools/tools.mk

# MODEL AND EXPECTED STREAMS
cases:
	$(PYTHON) model/gen_cases.py

model-check:
	$(PYTHON) -m pytest -q model/test_model.py
	$(PYTHON) model/refresh_check.py

# IMPLEMENTATION
synth: synth-lane synth-top
place: layout-lane layout-top
sky130-ref: synth-sky130

# HAND-OFF VIEWS
# The manifest is written again on every call, since the commit can change while the views do not.
HANDOFF_DIR = $(BUILD)/views
HANDOFF_LEVELS = bbf_lane bbf_top
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift

define handoff_level
$(HANDOFF_DIR)/$(1).gds: $(call flow_work,$(1))/final.gds
$(HANDOFF_DIR)/$(1).lef: $(call flow_work,$(1))/views/$(1).lef
$(HANDOFF_DIR)/$(1).v: $(call flow_work,$(1))/views/$(1).v
$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF_DIR)/$(1)_$(corner).lib: $(call flow_work,$(1))/views/$(1)_$(corner).lib
$(HANDOFF_DIR)/$(1)_$(corner).spef: $(call flow_work,$(1))/views/$(1)_$(corner).spef)
$(foreach mode,$(HANDOFF_MODES),
$(HANDOFF_DIR)/$(1).$(mode).sdc: constraints/$(1).$(mode).sdc)
endef

HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF_DIR)/$(level),.gds .lef .v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc)))
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

$(HANDOFF_FILES):
	@mkdir -p $(@D)
	cp $< $@

views: $(HANDOFF_FILES)
	$(PYTHON) scripts/views_manifest.py $(HANDOFF_DIR) --levels $(HANDOFF_LEVELS) \
		--corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES)

# SIGN-OFF
SIGNOFF_OUT = $(BUILD)/signoff
SIGNOFF_FLAGS ?=

signoff: signoff-lane signoff-top own-checks views views-check

signoff-lane: layout-lane
	signoff run signoff/bbf_lane.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/bbf_lane

signoff-top: layout-top
	signoff run signoff/bbf_top.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/bbf_top

# CONTINUOUS INTEGRATION
.PHONY: ci-model ci-signoff-lane ci-signoff-top ci-lane-place ci-lane-floorplan ci-lane-equivalence ci-early-lane ci-early-top

ci-model: model-check

ci-signoff-lane:
	signoff run signoff/bbf_lane.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/signoff-lane

ci-signoff-top:
	signoff run signoff/bbf_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/signoff-top

ci-lane-place: lane-place lane-def lane-gate

ci-lane-floorplan: lane-check

ci-lane-equivalence: equivalence-lane

ci-early-lane: lane-def
	signoff run signoff/bbf_lane.toml --early $(LANE_RESULTS)/3_place.def --out $(BUILD)/ci/early-lane

ci-early-top: synth-top
	signoff run signoff/bbf_top.toml --early $(SYNTH_DIR)/bbf_top/netlist.v --out $(BUILD)/ci/early-top
