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

# CORE PERIODS
# The four-state run, the stream identity, the drop checks and the latency run once at each core
# period, each with the model's cases made at that period and its outputs in a folder of its own.
# The target fails when any period fails. The committed cases are those of design.json's period,
# which model-check holds them to.
CHECK_PERIODS = 6.65 7.272
period_dir = $(CHECKS_DIR)/period_$(1)
period_cases = $(call period_dir,$(1))/cases

# Argument: name of a command that takes the period.
define each_period
status=0; $(foreach period,$(CHECK_PERIODS),echo "== $(1) at $(period) ns"; \
  $(call $(1),$(period)) || { echo "FAIL $(1) at $(period) ns"; status=1; };) exit $$status
endef

.PHONY: check-cases
check-cases:
	$(foreach period,$(CHECK_PERIODS),rm -rf $(call period_cases,$(period)) && \
	  $(PYTHON) $(CHECK_SOURCE)/model/gen_cases.py --design $(CHECK_SOURCE)/design.json \
	    --package $(CHECK_SOURCE)/rtl/bbf_pkg.sv --period-ns $(period) \
	    --out $(call period_cases,$(period)) > /dev/null &&) true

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

four_state_run = $(PYTHON) scripts/four_state.py --simulator '$(check_simulator)' --source-root $(CHECK_SOURCE) \
	--period-ns $(1) --out $(call period_dir,$(1))/four_state

four-state:
	@$(call each_period,four_state_run)

# Every case of the model, those with sample, core and register resets included. STREAM_DESIGNS
# can leave out the netlists (rtl alone needs no layout).
STREAM_CASE_NAMES = $(notdir $(patsubst %/,%,$(wildcard $(CHECK_SOURCE)/tests/cases/*/)))
STREAM_DESIGNS = rtl sky130 ihp

stream_identity_run = $(PYTHON) scripts/stream_identity.py --simulator '$(check_simulator)' \
	--design $(CHECK_SOURCE)/design.json --designs $(STREAM_DESIGNS) --period-ns $(1) \
	--sky130-netlist $(CHECK_SKY130_TOP) \
	--ihp-top-netlist $(CHECK_TOP_RESULTS)/6_final.v --ihp-lane-netlist $(LANE_RESULTS)/6_final.v \
	--cases $(addprefix $(call period_cases,$(1))/,$(sort $(STREAM_CASE_NAMES))) \
	--out $(call period_dir,$(1))/stream_identity

stream-identity: check-cases $(if $(filter sky130,$(STREAM_DESIGNS)),$(CHECK_SKY130_TOP))
	@$(call each_period,stream_identity_run)

# OWN CHECKS
# What the sign-off command does not measure: scan shift, the four-state run, flat timing with
# flat insertion delay and skew, channel widths, latency, kit names and the stream identity of
# the RTL, the sky130 reference netlist and the IHP netlist, the core reset whose synchronizers
# release a core cycle apart, and the top's share of the lane boundary paths. Each prints its own
# verdict line; the target fails on the first check that fails.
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
latency_run = $(PYTHON) scripts/check_latency.py --simulator '$(check_simulator)' --source-root $(CHECK_SOURCE) \
	--period-ns $(1) --cases $(call period_cases,$(1)) --out $(call period_dir,$(1))/latency

latency: check-cases
	@$(call each_period,latency_run)

# Outside a git work tree, such as the patched copy, every file of the folder is searched.
kit-names:
	$(PYTHON) scripts/check_kit_names.py --root $(CHECK_SOURCE)

own-checks: kit-names latency four-state scan-shift stream-identity drop-checks reset-spread reset-spread-selftest \
  flat-timing channels boundary

# DROP CHECKS
# The sign-off bench may not reach inside the design, so the checks that bind to the tap queue
# and the FIFOs run in a simulation of their own. The same runs check the tap wait of
# flush_refresh.
.PHONY: drop-checks
drop_checks_run = $(PYTHON) scripts/drop_checks.py --simulator '$(check_simulator)' --source-root $(CHECK_SOURCE) \
	--period-ns $(1) --cases $(call period_cases,$(1)) --out $(call period_dir,$(1))/drop_checks

drop-checks: check-cases
	@$(call each_period,drop_checks_run)

# RESET RELEASE SPREAD
# A core reset of minimum length in mid-stream, released so that the core and flush synchronizers
# leave reset one core cycle apart in each order, and together as the control run, at each core
# period. The bench makes its own stream and needs no cases. The self-test runs the bench on bad
# inputs (mutated copies of the RTL in the build folder and a wrong latency) and passes only if
# each fails its own check in every run.
.PHONY: reset-spread reset-spread-selftest
RESET_SPREAD_DIR = $(CHECKS_DIR)/reset_spread
reset_spread = $(PYTHON) scripts/reset_spread.py --simulator '$(check_simulator)' --source-root $(CHECK_SOURCE)

reset-spread:
	@$(reset_spread) --periods $(CHECK_PERIODS) --out $(RESET_SPREAD_DIR)

reset-spread-selftest:
	@$(reset_spread) --self-test --out $(RESET_SPREAD_DIR)/selftest

# RESET ARRIVAL SKEW
# Sample resets during dealing and core resets in the cycle before a capture write, swept over 12
# phases of a core cycle, with the reset reaching one group of flops 0.3 and 0.7 core cycles after
# another, at each core period. The flush part must give the counts and cycles of the run without
# skew, and the core-reset part must leave both capture buffers as they were. The self-test runs
# the check on mutated copies of the top in the build folder and passes only if each fails.
.PHONY: reset-skew reset-skew-selftest
RESET_SKEW_DIR = $(CHECKS_DIR)/reset_skew
reset_skew = $(PYTHON) scripts/reset_skew.py --simulator '$(check_simulator)' --source-root $(CHECK_SOURCE)

reset-skew:
	@$(reset_skew) --periods $(CHECK_PERIODS) --out $(RESET_SKEW_DIR)

reset-skew-selftest:
	@$(reset_skew) --self-test --out $(RESET_SKEW_DIR)/selftest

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
	  CORNER=$(1) OUT=$(BOUNDARY_DIR) REGISTER_BUS_TOP_SHARE=$(REGISTER_BUS_TOP_SHARE) \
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

# CAPTURE RESTART
# A unit test of the register decoder and the capture (scripts/capture_restart.py): CAPTURE_CTRL
# written one core cycle before, in and one cycle after the cycle in which a single capture writes
# entry 255, with the restart pulse read inside the decoder, since no port shows it. Where the
# decoder has GROW_TURNS (release 1.5), the bench also walks every input field of the top read data
# in a second decoder. The self-test runs the test on mutated copies of the decoder in the build
# folder and passes only if each copy fails the check that its mutation breaks, as often as listed.
.PHONY: capture-restart capture-restart-selftest
CAPTURE_RESTART_DIR = $(CHECKS_DIR)/capture_restart
CAPTURE_RESTART_TOP_READ = $(if $(shell grep -sl grow_turns $(CHECK_SOURCE)/rtl/bbf_regs.sv),--top-read)
CAPTURE_RESTART_MUTANTS = restart-on-write stop-wins $(if $(CAPTURE_RESTART_TOP_READ),read-bit-28)
capture_restart_caught_restart-on-write = write of [13] in the cycle of entry 255: capture_restart:
capture_restart_times_restart-on-write = 2
capture_restart_caught_stop-wins = write of [13] in the cycle of entry 255: single and enable:
capture_restart_times_stop-wins = 2
capture_restart_caught_read-bit-28 = top read data: CAPTURE_STATUS: .* bit 28 reads 00000000
capture_restart_times_read-bit-28 = 1
capture_restart = $(PYTHON) scripts/capture_restart.py --simulator '$(check_simulator)' --source-root $(CHECK_SOURCE) \
	$(CAPTURE_RESTART_TOP_READ)

own-checks: capture-restart capture-restart-selftest

capture-restart:
	$(capture_restart) --out $(CAPTURE_RESTART_DIR)/rtl

# Argument: mutant. A restart mutant must fail its check on both writes in the cycle of entry 255,
# of 3 and of 1.
define capture_restart_mutant
	$(capture_restart) --mutant $(1) --out $(CAPTURE_RESTART_DIR)/$(1) > $(CAPTURE_RESTART_DIR)/$(1).log 2>&1; \
	  echo $$? > $(CAPTURE_RESTART_DIR)/$(1).status; grep -v '^PASS ' $(CAPTURE_RESTART_DIR)/$(1).log; \
	  grep -qx 1 $(CAPTURE_RESTART_DIR)/$(1).status && grep -q '^CAPTURE RESTART FAIL' $(CAPTURE_RESTART_DIR)/$(1).log \
	  && test "$$(grep -c '^FAIL $(capture_restart_caught_$(1))' $(CAPTURE_RESTART_DIR)/$(1).log)" \
	    = $(capture_restart_times_$(1)) || { echo "mutant $(1) not caught"; status=1; };
endef

capture-restart-selftest:
	@mkdir -p $(CAPTURE_RESTART_DIR)
	@status=0; $(foreach mutant,$(CAPTURE_RESTART_MUTANTS),$(call capture_restart_mutant,$(mutant))) \
	  if [ $$status = 0 ]; then echo "CAPTURE RESTART SELF-TEST PASS"; else echo "CAPTURE RESTART SELF-TEST FAIL"; exit 1; fi
