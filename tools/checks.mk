SIM_THREADS ?= 4
CHECKS_DIR = $(BUILD)/checks

# The simulator reads one argument file that the check scripts write. Cell models run
# without their timing blocks.
check_simulator = poppy sim -nospecify --threads $(SIM_THREADS) --top {top} -f {args}

.PHONY: scan-shift four-state stream-identity

scan-shift:
	$(PYTHON) scripts/scan_shift.py --simulator '$(check_simulator)' \
		--lane-netlist $(LANE_RESULTS)/6_final.v --top-netlist $(TOP_RESULTS)/6_final.v \
		--out $(CHECKS_DIR)/scan_shift

four-state:
	$(PYTHON) scripts/four_state.py --simulator '$(check_simulator)' --out $(CHECKS_DIR)/four_state

# Every case folder, those with sample resets included.
STREAM_CASES = $(patsubst %/,%,$(sort $(wildcard tests/cases/*/)))

stream-identity: $(SYNTH_DIR)/sky130/bbf_top/netlist.v
	$(PYTHON) scripts/stream_identity.py --simulator '$(check_simulator)' \
		--sky130-netlist $(SYNTH_DIR)/sky130/bbf_top/netlist.v \
		--ihp-top-netlist $(TOP_RESULTS)/6_final.v --ihp-lane-netlist $(LANE_RESULTS)/6_final.v \
		--cases $(STREAM_CASES) --out $(CHECKS_DIR)/stream_identity

# OWN CHECKS
# What the sign-off command does not measure: scan shift, the four-state run, flat timing with
# flat insertion delay and skew, channel widths, latency, kit names and the stream identity of
# the RTL, the sky130 reference netlist and the IHP netlist. Each prints its own
# verdict line; the target fails on the first check that fails.
.PHONY: own-checks flat-timing channels latency kit-names

flat-timing:
	$(PYTHON) scripts/flat_timing.py

channels:
	$(PYTHON) scripts/check_channels.py

latency:
	$(PYTHON) scripts/check_latency.py $(BUILD)/signoff/bbf_lane/bench/run.test=workload.log

kit-names:
	$(PYTHON) scripts/check_kit_names.py

own-checks: kit-names latency four-state scan-shift stream-identity drop-checks flat-timing channels

# DROP CHECKS
# The sign-off bench may not reach inside the design, so the checks that bind to the tap queue
# and the FIFOs run in a simulation of their own.
.PHONY: drop-checks
drop-checks:
	$(PYTHON) scripts/drop_checks.py --simulator '$(check_simulator)' --out $(CHECKS_DIR)/drop_checks
