BUILD ?= build
PYTHON ?= python3
THREADS ?= 8

.PHONY: all cases model-check synth place layout sky130-ref signoff signoff-lane signoff-top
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

# SIGN-OFF
SIGNOFF_OUT = $(BUILD)/signoff
SIGNOFF_FLAGS ?=

signoff: signoff-lane signoff-top own-checks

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
