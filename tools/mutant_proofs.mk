# MUTANTS CALLED EQUIVALENT
# Each lane mutant is proved equal to the lane from reset. The gain pipe mutant has no proof
# that finishes, so it is run beside the original gain pipe instead.
MUTANT_LANE_PROOFS ?= clamp_32766 settle_count_inverted
MUTANT_GAIN_PIPE_RUNS ?= operand_load_idle
MUTANT_CYCLES ?= 2000000
MUTANT_SEED ?= 1
MUTANT_THREADS ?= 4
MUTANT_BUDGET_S ?= 1800

# The checker refuses paths through a link, so every job lies in the real build folder.
MUTANT_DIR = $(shell readlink -f $(BUILD))/mutants
MUTANT_SOURCES = $(IHP_RTL) $(LANE_RTL)

.PHONY: mutant-proofs

mutant-proofs: $(foreach name,$(MUTANT_LANE_PROOFS),$(MUTANT_DIR)/$(name)/proved) \
		$(foreach name,$(MUTANT_GAIN_PIPE_RUNS),$(MUTANT_DIR)/$(name)/compared)
	@for name in $(MUTANT_LANE_PROOFS); do \
		printf '%s: %s (%s)\n' $$name "$$(grep -o 'Verdict: [A-Z-]* (exit [0-9])' $(MUTANT_DIR)/$$name/proof/verdict.txt)" \
			"$$(cat $(MUTANT_DIR)/$$name/proof/seconds.txt)"; done
	@for name in $(MUTANT_GAIN_PIPE_RUNS); do sed "s/^/$$name: /" $(MUTANT_DIR)/$$name/compared; done

# Write a job file. Arguments: folder, lines that name the inputs, extra lines.
define mutant_job
	printf '%s\n' $(2) \
		"verilog_design1_top: 'bbf_lane'" "verilog_design2_top: 'bbf_lane'" \
		"liberty_files: [$(call quoted_list,$(LANE_EQCHECK_LIBS))]" \
		"fine_cells: both" "clock: ['clk']" "threads: $(MUTANT_THREADS)" \
		"budget_wall_s: $(MUTANT_BUDGET_S)" "report_json: 'report.json'" "log_file: 'eqcheck.log'" \
		"trace_vcd: 'difference.vcd'" $(3) > $(1)/job.yaml
endef

# Run a job. Only exit code 0 passes.
define mutant_check
	cd $(1) && /usr/bin/time -f '%e s' -o seconds.txt eqcheck --config job.yaml > verdict.txt 2>&1 \
		|| { grep -v 'search is at work' verdict.txt | tail -n 4; exit 1; }
endef

MUTANT_READING_INPUTS = "input_paths:" "  - ['in/ref.v'$(comma) 'in/ref.v.boxes']" \
	"  - ['in/lane.gates.v'$(comma) 'in/ref.v.boxes']"
MUTANT_PROOF_INPUTS = "input_paths: ['in/original.v'$(comma) 'in/mutant.v']"

# Read a source tree twice: as the word-level reference, and as gates before any optimization.
# The gates are proved to act as the reference does, so the proofs below speak of the RTL.
# Argument: the folder that holds rtl/.
define mutant_read
	rm -rf $(1)/reading
	mkdir -p $(1)/reading/in
	cd $(1) && gatesyn ref --top bbf_lane $(addprefix --lib ,$(LANE_EQCHECK_LIBS)) -o reading/in/ref.v \
		--findings reading/findings.txt $(MUTANT_SOURCES) > reading/ref.log 2>&1
	cd $(1) && gatesyn --top bbf_lane $(addprefix --lib ,$(LANE_EQCHECK_LIBS)) --threads $(MUTANT_THREADS) \
		--dump blast=reading/in/lane.gates.v --stop-after blast -o reading/unused.v $(MUTANT_SOURCES) \
		> reading/gates.log 2>&1
	$(call mutant_job,$(1)/reading,$(MUTANT_READING_INPUTS),"mode: replace" "golden_x: free" "coarse_cells: true")
	$(call mutant_check,$(1)/reading)
	cp $(1)/reading/in/lane.gates.v $(1)/gates.v
endef

# ORIGINAL LANE
$(MUTANT_DIR)/original/gates.v: $(MUTANT_SOURCES) tools/mutant_proofs.mk
	rm -rf $(MUTANT_DIR)/original
	mkdir -p $(MUTANT_DIR)/original
	cp -r rtl $(MUTANT_DIR)/original/
	$(call mutant_read,$(MUTANT_DIR)/original)

# MUTATED LANES
$(MUTANT_DIR)/%/gates.v: tests/mutants/%.patch $(MUTANT_SOURCES) tools/mutant_proofs.mk
	rm -rf $(MUTANT_DIR)/$*
	mkdir -p $(MUTANT_DIR)/$*
	cp -r rtl $(MUTANT_DIR)/$*/
	patch -p1 -s -d $(MUTANT_DIR)/$* < $<
	$(call mutant_read,$(MUTANT_DIR)/$*)

# PROOF FROM RESET
# One tick with rst_n low, then every input free, rst_n included. Registers without a reset
# power up alike in both lanes, and the macros are compared at their pins.
$(MUTANT_DIR)/%/proved: $(MUTANT_DIR)/%/gates.v $(MUTANT_DIR)/original/gates.v
	rm -rf $(MUTANT_DIR)/$*/proof $@
	mkdir -p $(MUTANT_DIR)/$*/proof/in
	cp $(MUTANT_DIR)/original/gates.v $(MUTANT_DIR)/$*/proof/in/original.v
	cp $(MUTANT_DIR)/$*/gates.v $(MUTANT_DIR)/$*/proof/in/mutant.v
	$(call mutant_job,$(MUTANT_DIR)/$*/proof,$(MUTANT_PROOF_INPUTS),"mode: reset" "reset: {rst_n: 0}" \
		"reset_cycles: 1" "unset_registers: coupled")
	$(call mutant_check,$(MUTANT_DIR)/$*/proof)
	touch $@

# GAIN PIPE RUNS
# The mutated gain pipe is renamed so that both copies live in one testbench. The first run
# resets once and compares every port in every cycle. The second also resets at random times
# and compares enables, addresses and written data.
MUTANT_GAIN_PIPE_FILES = rtl/bbf_pkg.sv rtl/bbf_recip.sv rtl/bbf_gain_pipe.sv

# The gain pipe gates its store with the kit's clock gate, whose cell model runs without timing.
MUTANT_CELL_MODELS = rtl/ihp/bbf_clock_gate.sv $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

$(MUTANT_DIR)/%/compared: tests/mutants/%.patch tests/mutants/gain_pipe_compare_tb.sv \
		$(MUTANT_GAIN_PIPE_FILES) rtl/ihp/bbf_clock_gate.sv tools/mutant_proofs.mk
	rm -rf $(MUTANT_DIR)/$*/compare $@
	mkdir -p $(MUTANT_DIR)/$*/compare
	grep '^+++ ' $< | grep -qv '^+++ b/rtl/bbf_gain_pipe.sv' \
		&& { echo "$<: a gain pipe run takes a patch of rtl/bbf_gain_pipe.sv alone"; exit 1; } || true
	cp -r rtl $(MUTANT_DIR)/$*/compare/
	patch -p1 -s -d $(MUTANT_DIR)/$*/compare < $<
	sed 's/\bmodule bbf_gain_pipe\b/module bbf_gain_pipe_mutant/' $(MUTANT_DIR)/$*/compare/rtl/bbf_gain_pipe.sv \
		> $(MUTANT_DIR)/$*/compare/mutant.sv
	poppy sim -nospecify $(MUTANT_GAIN_PIPE_FILES) $(MUTANT_CELL_MODELS) $(MUTANT_DIR)/$*/compare/mutant.sv tests/mutants/gain_pipe_compare_tb.sv \
		--top gain_pipe_compare_tb --seed $(MUTANT_SEED) +cycles=$(MUTANT_CYCLES) \
		> $(MUTANT_DIR)/$*/compare/once.log 2>&1 || { grep -v warning $(MUTANT_DIR)/$*/compare/once.log | tail -n 6; exit 1; }
	poppy sim -nospecify $(MUTANT_GAIN_PIPE_FILES) $(MUTANT_CELL_MODELS) $(MUTANT_DIR)/$*/compare/mutant.sv tests/mutants/gain_pipe_compare_tb.sv \
		--top gain_pipe_compare_tb --seed $(MUTANT_SEED) +cycles=$(MUTANT_CYCLES) +later_resets \
		> $(MUTANT_DIR)/$*/compare/resets.log 2>&1 || { grep -v warning $(MUTANT_DIR)/$*/compare/resets.log | tail -n 6; exit 1; }
	grep -h '^gain pipe compare' $(MUTANT_DIR)/$*/compare/once.log $(MUTANT_DIR)/$*/compare/resets.log > $@.new
	test $$(wc -l < $@.new) -eq 4
	mv $@.new $@
