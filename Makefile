BUILD ?= build
PYTHON ?= python3
THREADS ?= 8

.PHONY: all cases model-check synth place layout sky130-ref views signoff signoff-lane signoff-top signoff-eco1
all: place

# METAL-ONLY CHANGE
# Release 1.2 is release 1.1 with one change made on the top's spare cells. Its RTL, model, bench
# and cases stand as patches in eco/single_capture, which are applied to a copy here. The copy
# keeps the project's folder names, and its design description names the copy's files.
ECO = single_capture
ECO_DIR = $(BUILD)/eco/$(ECO)
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_COPIED = rtl tb model tests doc design.json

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
	$(PYTHON) scripts/eco_design.py --source $(ECO_SRC) --output $@

include tools/tools.mk

# MODEL AND EXPECTED STREAMS
cases:
	$(PYTHON) model/gen_cases.py

model-check:
	$(PYTHON) -m pytest -q model/test_model.py
	$(PYTHON) model/refresh_check.py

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
$(HANDOFF_DIR)/$(1).$(mode).sdc: constraints/$(1).$(mode).sdc)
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

$(HANDOFF_FILES):
	@mkdir -p $(@D)
	cp $< $@

views: $(HANDOFF_FILES) $(HANDOFF_SPARES)
	$(PYTHON) scripts/views_manifest.py $(HANDOFF_DIR) --levels $(HANDOFF_LEVELS) \
		--corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES)

# CLOCK EXTRACTIONS AT THE CAPTURE SRAMS
# Resistance and capacitance of the clock path to each capture SRAM, in the sign-off's typical
# extraction and the layout's own, against the mean over all clock leaves.
.PHONY: eco-extraction
eco-extraction:
	$(PYTHON) scripts/clock_resistance.py --netlist $(ECO_RESULTS)/6_final.v \
		--spef $(ECO_SIGNOFF)/parasitics/typ_1p20V_25C.spef $(ECO_RESULTS)/6_final.spef \
		--pins u_capture.u_capture0.u_macro/A_CLK u_capture.u_capture1.u_macro/A_CLK \
		| tee $(ECO_DIR)/clock_extraction.tsv

# SIGN-OFF
SIGNOFF_OUT = $(BUILD)/signoff
SIGNOFF_FLAGS ?=

# Release 1.2: both levels of release 1.1, then the changed top with its own checks, views, masks,
# the timing of its changed nets and the comparison of the extractions at the capture SRAMs.
signoff: signoff-lane signoff-top own-checks views views-check \
  signoff-eco1 eco-timing own-checks-eco1 views-eco1 views-check-eco1 masks-eco1 masks-selftest spare-list-test \
  eco-picture eco-extraction

signoff-lane: layout-lane
	signoff run signoff/bbf_lane.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/bbf_lane

signoff-top: layout-top
	signoff run signoff/bbf_top.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/bbf_top

# The changed top of release 1.2, on the patched RTL.
signoff-eco1: eco-layout eco-synth
	signoff run signoff/bbf_top_eco1.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/bbf_top_eco1

# CHANGED TOP
# The own checks and the hand-off views of the changed top are those of release 1.1, run with its
# layout, its sign-off and the patched copy. The lane and its views stay as they are. Where the
# change writes scan_chains.tsv beside its layout, listing each flop other than a scan cell that it
# puts on a chain (columns design, chain, instance), the scan shift holds it against the netlist.
ECO_CHECKS = TOP_LAYOUT=$(ECO_LEVEL) CHECKS_DIR=$(BUILD)/checks-eco1 CHECK_SOURCE=$(ECO_SRC) \
  CHECK_SKY130_TOP=$(ECO_SYNTH)/sky130/bbf_top/netlist.v SCAN_CHAINS=$(wildcard $(call flow_work,$(ECO_LEVEL))/scan_chains.tsv) \
  FLAT_TIMING_DIR=$(BUILD)/checks-eco1/flat
ECO_VIEWS = TOP_LAYOUT=$(ECO_LEVEL) HANDOFF_DIR=$(BUILD)/views-eco1 VIEWS_CHECK_DIR=$(BUILD)/views-check-eco1

.PHONY: own-checks-eco1 views-eco1 views-check-eco1
own-checks-eco1: eco-src eco-reports
	$(MAKE) --no-print-directory own-checks $(ECO_CHECKS)

views-eco1:
	$(MAKE) --no-print-directory views $(ECO_VIEWS)

views-check-eco1:
	$(MAKE) --no-print-directory views-check $(ECO_VIEWS)

# MASKS OF THE CHANGED TOP
# Every layer of the changed top's GDS is XORed with release 1.1, and a base layer that differs
# fails. The self-test moves one cell of the release's GDS, which must fail on base layers, and
# adds one wire on Metal2, which must pass with Metal2 listed.
KLAYOUT_PYTHON = $(or $(PYTHON_EXE),$(PYTHON))
MASKS_THREADS ?= 4
MASKS_SELFTEST_DIR = $(BUILD)/checks/masks_selftest
masks_xor = $(KLAYOUT_PYTHON) scripts/gds_xor.py --threads $(MASKS_THREADS)

.PHONY: masks-eco1 masks-selftest spare-list-test
masks-eco1:
	@mkdir -p $(ECO_DIR)
	$(masks_xor) $(call flow_work,bbf_top)/final.gds $(call flow_work,$(ECO_LEVEL))/final.gds --output $(ECO_DIR)/masks.tsv

masks-selftest:
	@rm -rf $(MASKS_SELFTEST_DIR) && mkdir -p $(MASKS_SELFTEST_DIR)
	$(KLAYOUT_PYTHON) scripts/gds_variant.py moved-cell $(call flow_work,bbf_top)/final.gds $(MASKS_SELFTEST_DIR)/moved_cell.gds
	$(KLAYOUT_PYTHON) scripts/gds_variant.py added-wire $(call flow_work,bbf_top)/final.gds $(MASKS_SELFTEST_DIR)/added_wire.gds
	@$(masks_xor) $(call flow_work,bbf_top)/final.gds $(MASKS_SELFTEST_DIR)/moved_cell.gds \
	  --output $(MASKS_SELFTEST_DIR)/moved_cell.tsv > $(MASKS_SELFTEST_DIR)/moved_cell.log 2>&1; \
	  echo $$? > $(MASKS_SELFTEST_DIR)/moved_cell.status; cat $(MASKS_SELFTEST_DIR)/moved_cell.log
	@$(masks_xor) $(call flow_work,bbf_top)/final.gds $(MASKS_SELFTEST_DIR)/added_wire.gds \
	  --output $(MASKS_SELFTEST_DIR)/added_wire.tsv > $(MASKS_SELFTEST_DIR)/added_wire.log 2>&1; \
	  echo $$? > $(MASKS_SELFTEST_DIR)/added_wire.status; cat $(MASKS_SELFTEST_DIR)/added_wire.log
	@if grep -qx 1 $(MASKS_SELFTEST_DIR)/moved_cell.status && grep -q '^MASK XOR FAIL$$' $(MASKS_SELFTEST_DIR)/moved_cell.log \
	  && grep -qP '^\S+\tActiv\.drawing\t1/0\tyes\t' $(MASKS_SELFTEST_DIR)/moved_cell.tsv \
	  && grep -qx 0 $(MASKS_SELFTEST_DIR)/added_wire.status && grep -q '^MASK XOR PASS$$' $(MASKS_SELFTEST_DIR)/added_wire.log \
	  && test "$$(tail -n +2 $(MASKS_SELFTEST_DIR)/added_wire.tsv | cut -f 2)" = Metal2.drawing; then \
	  echo "MASKS SELF-TEST PASS"; else echo "MASKS SELF-TEST FAIL"; exit 1; fi

# A routed DEF with one used and one free cluster, whose list must leave out the used cells.
spare-list-test:
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/spare_list.py tests/spares/used_spares.def --output $(CHECKS_DIR)/used_spares.tsv
	diff tests/spares/used_spares.tsv $(CHECKS_DIR)/used_spares.tsv && echo "SPARE LIST TEST PASS"

# CONTINUOUS INTEGRATION
.PHONY: ci-model ci-signoff-lane ci-signoff-top ci-signoff-eco1 ci-lane-place ci-lane-floorplan ci-lane-equivalence ci-early-lane ci-early-top

ci-model: model-check

ci-signoff-lane:
	signoff run signoff/bbf_lane.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/signoff-lane

ci-signoff-top:
	signoff run signoff/bbf_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/signoff-top

ci-lane-place: lane-place lane-def lane-gate

# The patched RTL of release 1.2 with its own bench runs.
ci-signoff-eco1: eco-src
	signoff run signoff/bbf_top_eco1.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/signoff-eco1

ci-lane-floorplan: lane-check

ci-lane-equivalence: equivalence-lane

ci-early-lane: lane-def
	signoff run signoff/bbf_lane.toml --early $(LANE_RESULTS)/3_place.def --out $(BUILD)/ci/early-lane

ci-early-top: synth-top
	signoff run signoff/bbf_top.toml --early $(SYNTH_DIR)/bbf_top/netlist.v --out $(BUILD)/ci/early-top
