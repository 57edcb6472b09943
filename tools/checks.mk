SIM_THREADS ?= 4
CHECKS_DIR = $(BUILD)/checks

# INPUTS
# The checks read the top's layout from build/flow/$(TOP_LAYOUT) and its sign-off from
# build/signoff/$(TOP_LAYOUT). The RTL checks read the sources under CHECK_SOURCE, which must
# hold the project's folder names and its own design.json. SCAN_CHAINS may name a description of
# the plain flops on the chains, which must agree with those that the scan shift finds.
CHECK_TOP_RESULTS = $(call flow_results,$(TOP_LAYOUT))
CHECK_TOP_SIGNOFF = $(SIGNOFF_DIR)/$(TOP_LAYOUT)
CHECK_SOURCE = .
CHECK_SKY130_TOP = $(SYNTH_DIR)/sky130/bbf_top/netlist.v
SCAN_CHAINS =

# The simulator reads one argument file that the check scripts write. Cell models run
# without their timing blocks.
check_simulator = poppy sim -nospecify --threads $(SIM_THREADS) --top {top} -f {args}

.PHONY: scan-shift four-state stream-identity

# The script writes its verdict file afresh, and the target passes only on a first line of PASS.
SCAN_VERDICT = $(CHECKS_DIR)/scan_shift/verdict.txt

scan-shift:
	rm -f $(SCAN_VERDICT)
	$(PYTHON) scripts/scan_shift.py --simulator '$(check_simulator)' \
		--lane-netlist $(LANE_RESULTS)/6_final.v --top-netlist $(CHECK_TOP_RESULTS)/6_final.v \
		$(if $(SCAN_CHAINS),--chains $(SCAN_CHAINS)) --out $(CHECKS_DIR)/scan_shift
	@test "$$(head -n 1 $(SCAN_VERDICT) 2>/dev/null)" = PASS || \
		{ echo "FAIL scan-shift: $(SCAN_VERDICT) is missing or does not pass"; exit 1; }

four-state:
	$(PYTHON) scripts/four_state.py --simulator '$(check_simulator)' --source-root $(CHECK_SOURCE) \
		--out $(CHECKS_DIR)/four_state

# Every case folder, those with sample, core and register resets included.
STREAM_CASES = $(patsubst %/,%,$(sort $(wildcard $(CHECK_SOURCE)/tests/cases/*/)))

stream-identity: $(CHECK_SKY130_TOP)
	$(PYTHON) scripts/stream_identity.py --simulator '$(check_simulator)' --design $(CHECK_SOURCE)/design.json \
		--sky130-netlist $(CHECK_SKY130_TOP) \
		--ihp-top-netlist $(CHECK_TOP_RESULTS)/6_final.v --ihp-lane-netlist $(LANE_RESULTS)/6_final.v \
		--cases $(STREAM_CASES) --out $(CHECKS_DIR)/stream_identity

# OWN CHECKS
# What the sign-off command does not measure: scan shift, the four-state run, flat timing with
# flat insertion delay and skew, channel widths, latency, kit names and the stream identity of
# the RTL, the sky130 reference netlist and the IHP netlist, and the top's share of the lane
# boundary paths. Each prints its own verdict line; the target fails on the first check that fails.
.PHONY: own-checks flat-timing channels latency kit-names

# The top's parasitics are the flow's corner copies, or the sign-off's where FLAT_TOP_SPEF names
# them ({corner} is slow or fast, {corner_name} the sign-off's name of that corner).
FLAT_TIMING_DIR = $(BUILD)/own_l/flat
FLAT_TOP_SPEF = $(CHECK_TOP_RESULTS)/6_final_{corner}.rpt.spef

flat-timing:
	$(PYTHON) scripts/flat_timing.py --top-results $(CHECK_TOP_RESULTS) --top-spef '$(FLAT_TOP_SPEF)' \
		--out $(FLAT_TIMING_DIR)

channels:
	$(PYTHON) scripts/check_channels.py --def $(CHECK_TOP_RESULTS)/6_final.def

# Every bench run on the RTL, with the sample FIFO read and the kick FIFO write bound.
latency:
	$(PYTHON) scripts/check_latency.py --simulator '$(check_simulator)' --source-root $(CHECK_SOURCE) \
		--out $(CHECKS_DIR)/latency

# Outside a git work tree, such as the patched copy, every file of the folder is searched.
kit-names:
	$(PYTHON) scripts/check_kit_names.py --root $(CHECK_SOURCE)

own-checks: kit-names latency four-state scan-shift stream-identity drop-checks flat-timing channels boundary

# DROP CHECKS
# The sign-off bench may not reach inside the design, so the checks that bind to the tap queue
# and the FIFOs run in a simulation of their own. The same runs check the tap wait of
# flush_refresh.
.PHONY: drop-checks
drop-checks:
	$(PYTHON) scripts/drop_checks.py --simulator '$(check_simulator)' --source-root $(CHECK_SOURCE) \
		--out $(CHECKS_DIR)/drop_checks

# LANE BOUNDARY
# The flat sign-off layout at the slow and fast corners, with the lane parasitics read into every
# lane instance. Both corners always run. The check passes only when each session exits 0 and
# prints its own pass line, so a crash, a timeout or a missing file fails it.
.PHONY: boundary
BOUNDARY_DIR = $(CHECKS_DIR)/boundary
BOUNDARY_THREADS ?= 4
BOUNDARY_TIMEOUT ?= 900

# Argument: corner. Libraries and sign-off paths are those of the worst-paths report.
define boundary_corner
	LIBERTY="$(call worst_paths_libs,$(1))" \
	  NETLIST="$(CHECK_TOP_SIGNOFF)/layout/final.v $(SIGNOFF_DIR)/bbf_lane/layout/final.v" \
	  SPEF=$(CHECK_TOP_SIGNOFF)/parasitics/$(call corner_name,$(1)).spef \
	  LANE_SPEF=$(SIGNOFF_DIR)/bbf_lane/parasitics/$(call corner_name,$(1)).spef \
	  SDC=$(CHECK_TOP_SIGNOFF)/timing/func/$(call corner_name,$(1))/effective.sdc \
	  CORNER=$(1) OUT=$(BOUNDARY_DIR) \
	  timeout $(BOUNDARY_TIMEOUT) $(LAYOUT_EXE) -exit -no_init -threads $(BOUNDARY_THREADS) \
	  scripts/check_boundary.tcl > $(BOUNDARY_DIR)/$(1).log 2>&1; echo $$? > $(BOUNDARY_DIR)/$(1).status; \
	  sed -n '/^== boundary $(1):/,$$p' $(BOUNDARY_DIR)/$(1).log | grep . || \
	  { tail -n 3 $(BOUNDARY_DIR)/$(1).log; \
	    echo "boundary $(1): no verdict, exit $$(cat $(BOUNDARY_DIR)/$(1).status)"; }

endef

boundary:
	@rm -rf $(BOUNDARY_DIR) && mkdir -p $(BOUNDARY_DIR)
	@$(foreach corner,slow fast,$(call boundary_corner,$(corner)))
	@if $(foreach corner,slow fast,grep -qx 0 $(BOUNDARY_DIR)/$(corner).status && \
	  grep -q '^boundary $(corner): PASS' $(BOUNDARY_DIR)/$(corner).log &&) true; then \
	  echo "BOUNDARY CHECK PASS"; else echo "BOUNDARY CHECK FAIL"; exit 1; fi
