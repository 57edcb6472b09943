BUILD ?= build
EQCHECK_THREADS ?= 8

-include $(BUILD)/setup/ihp/setup.mk

# The checker refuses paths through a link and inputs in its own folder, so it runs in the real
# build folder with its inputs one level below.
EQCHECK_DIR = $(shell readlink -f $(BUILD))/eqcheck
LANE_EQCHECK = $(EQCHECK_DIR)/bbf_lane
LANE_EQCHECK_LIBS = $(IHP_LIB_SLOW) $(IHP_MACRO_bbf_mem_2p_256x32_LIB_SLOW) $(IHP_MACRO_bbf_mem_1p_256x48_LIB_SLOW)

empty :=
space := $(empty) $(empty)
comma := ,
quoted_list = $(subst $(space),$(comma)$(space),$(foreach word,$(1),'$(word)'))

.PHONY: eqcheck-lane

eqcheck-lane: $(LANE_EQCHECK)/passed

$(LANE_EQCHECK)/passed: $(SYNTH_DIR)/bbf_lane/netlist.v tools/eqcheck.yaml
	rm -rf $(LANE_EQCHECK)
	mkdir -p $(LANE_EQCHECK)/in
	gatesyn ref --top bbf_lane $(addprefix --lib ,$(LANE_EQCHECK_LIBS)) -o $(LANE_EQCHECK)/in/ref.v \
		--findings $(LANE_EQCHECK)/in/findings.txt $$(cat $(SYNTH_DIR)/bbf_lane/files.txt) \
		> $(LANE_EQCHECK)/ref.log 2>&1
	cp $(SYNTH_DIR)/bbf_lane/netlist.v $(LANE_EQCHECK)/in/net.v
	cp -r $(SYNTH_DIR)/bbf_lane/stages $(LANE_EQCHECK)/in/st
	sed -e "s|@TOP@|bbf_lane|" -e "s|@CLOCKS@|'clk'|" -e "s|@THREADS@|$(EQCHECK_THREADS)|" \
		-e "s|@LIBS@|$(call quoted_list,$(LANE_EQCHECK_LIBS))|" \
		tools/eqcheck.yaml > $(LANE_EQCHECK)/job.yaml
	cd $(LANE_EQCHECK) && /usr/bin/time -f '%e s' -o seconds.txt eqcheck --config job.yaml > verdict.txt 2>&1 \
		|| { tail -n 3 verdict.txt; exit 1; }
	tail -n 1 $(LANE_EQCHECK)/verdict.txt
	touch $@

# PLACED LANE
# The last netlist of the flow through placement holds the scan chains. Scan enable and test
# mode are held at 0, and scan_out is taken off both designs, since the RTL ties it low.
LANE_PLACED_EQCHECK = $(EQCHECK_DIR)/bbf_lane_placed

.PHONY: eqcheck-lane-placed

eqcheck-lane-placed: $(LANE_PLACED_EQCHECK)/passed

$(LANE_PLACED_EQCHECK)/passed: $(LANE_RESULTS)/3_place.odb $(SYNTH_DIR)/bbf_lane/netlist.v tools/eqcheck.yaml
	rm -rf $(LANE_PLACED_EQCHECK)
	mkdir -p $(LANE_PLACED_EQCHECK)/in
	gatesyn ref --top bbf_lane $(addprefix --lib ,$(LANE_EQCHECK_LIBS)) --remove-port scan_out \
		-o $(LANE_PLACED_EQCHECK)/in/ref.v --findings $(LANE_PLACED_EQCHECK)/in/findings.txt \
		$$(cat $(SYNTH_DIR)/bbf_lane/files.txt) > $(LANE_PLACED_EQCHECK)/ref.log 2>&1
	DB_FILE=$(LANE_RESULTS)/3_place.odb NETLIST_FILE=$(LANE_PLACED_EQCHECK)/placed.v \
		$(layout_run) flow/common/write_netlist.tcl > $(LANE_PLACED_EQCHECK)/write.log 2>&1
	sed -e 's/^\(\s*\)output \(\[1:0\] \)\?scan_out;/\1wire \2scan_out;/' \
		-e '/^module bbf_lane/,/);/s/\bscan_out\b,\?//' \
		$(LANE_PLACED_EQCHECK)/placed.v > $(LANE_PLACED_EQCHECK)/in/net.v
	cp -r $(SYNTH_DIR)/bbf_lane/stages $(LANE_PLACED_EQCHECK)/in/st
	sed -e "s|@TOP@|bbf_lane|" -e "s|@CLOCKS@|'clk'|" -e "s|@THREADS@|$(EQCHECK_THREADS)|" \
		-e "s|@LIBS@|$(call quoted_list,$(LANE_EQCHECK_LIBS))|" \
		tools/eqcheck.yaml > $(LANE_PLACED_EQCHECK)/job.yaml
	echo "constants: {scan_en: 0, test_mode: 0}" >> $(LANE_PLACED_EQCHECK)/job.yaml
	cd $(LANE_PLACED_EQCHECK) && /usr/bin/time -f '%e s' -o seconds.txt eqcheck --config job.yaml > verdict.txt 2>&1 \
		|| { tail -n 3 verdict.txt; exit 1; }
	tail -n 1 $(LANE_PLACED_EQCHECK)/verdict.txt
	touch $@

# TOP AGAINST RELEASE 1.2
# The reference is the RTL of the release commit, taken out of git into the build folder. Both
# jobs hold scan_en at 0, since the gates open on it in scan shift alone, and leave out the
# checker's control rule, as the top has three clocks. The lanes and the capture SRAMs are compared
# at their pins.
TOP_REFERENCE ?= 93dcfd5
TOP_REFERENCE_DIR = $(EQCHECK_DIR)/reference_$(TOP_REFERENCE)
TOP_EQCHECK = $(EQCHECK_DIR)/bbf_top
TOP_PAIRED_EQCHECK = $(EQCHECK_DIR)/bbf_top_paired
TOP_EQCHECK_LIBS = $(IHP_LIB_SLOW) $(IHP_MACRO_bbf_mem_1p_256x32_LIB_SLOW)
TOP_EQCHECK_CLOCKS = 'core_clk', 'sample_clk', 'reg_clk'

.PHONY: eqcheck-top eqcheck-top-paired

eqcheck-top: $(TOP_EQCHECK)/passed $(TOP_PAIRED_EQCHECK)/passed
eqcheck-top-paired: $(TOP_PAIRED_EQCHECK)/passed

$(TOP_REFERENCE_DIR)/files.txt: $(SYNTH_DIR)/bbf_top/netlist.v
	rm -rf $(@D)
	mkdir -p $(@D)
	git archive $(TOP_REFERENCE) rtl | tar -x -C $(@D)
	sed 's|^|$(@D)/|' $(SYNTH_DIR)/bbf_top/files.txt > $@

# The reference netlist comes from the same script, constraints and lane views as the new one.
$(TOP_REFERENCE_DIR)/synth/netlist.v: $(TOP_REFERENCE_DIR)/files.txt tools/synth.tcl $(IHP_SETUP_DIR)/setup.tcl
	mkdir -p $(@D)
	gatesyn tools/synth.tcl top bbf_top setup $(IHP_SETUP_DIR)/setup.tcl sdc constraints/bbf_top.func.sdc \
		files $< out $(@D) threads $(SYNTH_THREADS) blackbox bbf_lane box_libs "$(LANE_LIBS)" \
		> $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }

# Release RTL against the new netlist, from any power-up with every input free, resets included.
# An edge that meets the end of a clear is taken as settled (race: hold), since the gates that
# stay open in reset let a flop see that edge and recovery and removal are timed at sign-off.
$(TOP_EQCHECK)/passed: $(SYNTH_DIR)/bbf_top/netlist.v $(TOP_REFERENCE_DIR)/files.txt tools/eqcheck.yaml
	rm -rf $(TOP_EQCHECK)
	mkdir -p $(TOP_EQCHECK)/in
	gatesyn ref --top bbf_top --blackbox bbf_lane $(addprefix --lib ,$(TOP_EQCHECK_LIBS)) -o $(TOP_EQCHECK)/in/ref.v \
		--findings $(TOP_EQCHECK)/in/findings.txt $$(cat $(TOP_REFERENCE_DIR)/files.txt) > $(TOP_EQCHECK)/ref.log 2>&1
	cp $(SYNTH_DIR)/bbf_top/netlist.v $(TOP_EQCHECK)/in/net.v
	sed -e "s|@TOP@|bbf_top|" -e "s|@CLOCKS@|$(TOP_EQCHECK_CLOCKS)|" -e "s|@THREADS@|$(EQCHECK_THREADS)|" \
		-e "s|@LIBS@|$(call quoted_list,$(TOP_EQCHECK_LIBS))|" -e '/^hints:/d' \
		tools/eqcheck.yaml > $(TOP_EQCHECK)/job.yaml
	printf '%s\n' "race: hold" "control_rule: off" "constants: {scan_en: 0}" >> $(TOP_EQCHECK)/job.yaml
	cd $(TOP_EQCHECK) && /usr/bin/time -f '%e s' -o seconds.txt eqcheck --config job.yaml > verdict.txt 2>&1 \
		|| { tail -n 3 verdict.txt; exit 1; }
	tail -n 1 $(TOP_EQCHECK)/verdict.txt
	touch $@

# Release netlist against the new netlist, register by register, each clock gate read as the
# load enable of its flops. The paired claim compares every flop's next state, also while a clear
# holds it, where the reset term of a gate changes only the masked data. The job therefore holds
# every reset released (test mode passes the reset pins, which stay high); reset itself is covered
# by the job above.
$(TOP_PAIRED_EQCHECK)/passed: $(SYNTH_DIR)/bbf_top/netlist.v $(TOP_REFERENCE_DIR)/synth/netlist.v $(TOP_EQCHECK)/passed
	rm -rf $(TOP_PAIRED_EQCHECK)
	mkdir -p $(TOP_PAIRED_EQCHECK)/in
	cp $(TOP_REFERENCE_DIR)/synth/netlist.v $(TOP_PAIRED_EQCHECK)/in/release.v
	cp $(SYNTH_DIR)/bbf_top/netlist.v $(TOP_PAIRED_EQCHECK)/in/net.v
	cp $(TOP_EQCHECK)/in/ref.v.boxes $(TOP_PAIRED_EQCHECK)/in/lane.boxes
	printf '%s\n' "input_paths:" "  - ['in/release.v'$(comma) 'in/lane.boxes']" "  - ['in/net.v'$(comma) 'in/lane.boxes']" \
		"verilog_design1_top: 'bbf_top'" "verilog_design2_top: 'bbf_top'" \
		"liberty_files: [$(call quoted_list,$(TOP_EQCHECK_LIBS))]" "clock: [$(TOP_EQCHECK_CLOCKS)]" \
		"registers: paired" "clock_gates: as_enables" "control_rule: off" \
		"constants: {scan_en: 0, test_mode: 1, core_rst_n: 1, sample_rst_n: 1, reg_rst_n: 1}" \
		"threads: $(EQCHECK_THREADS)" "budget_wall_s: 1800" "report_json: 'report.json'" "log_file: 'eqcheck.log'" \
		> $(TOP_PAIRED_EQCHECK)/job.yaml
	cd $(TOP_PAIRED_EQCHECK) && /usr/bin/time -f '%e s' -o seconds.txt eqcheck --config job.yaml > verdict.txt 2>&1 \
		|| { tail -n 3 verdict.txt; exit 1; }
	tail -n 1 $(TOP_PAIRED_EQCHECK)/verdict.txt

# AGAINST RELEASE 1.2
# The netlist of the gated lane is proved against the lane RTL of release 1.2, taken from a work
# tree of BASE_REV. The checker does not take a kit clock gate for the load enable of a plain
# register, so each new gate is rewritten in a copy of the netlist as a multiplexer on the D pin
# of every flop behind it, with GATE or SCE as select and the flop on the free clock. The
# configuration gate stays, since release 1.2 has it too. Scan enable is held at 0, and an edge
# at which the reset ends is taken as settled, because the reset is released after an edge by
# the top's synchronizer and its recovery is timed. Registers are compared free: the reference
# names word registers that synthesis splits, so even release 1.2 against its own netlist does not
# pair one to one. The value store is packed in the gated RTL and named by flat bit, so its flops
# take the word and bit names of release 1.2 first.
BASE_REV ?= $(TOP_REFERENCE)
BASE_TREE = $(shell readlink -f $(BUILD))/base-rtl
LANE_BASE_EQCHECK = $(EQCHECK_DIR)/bbf_lane_base

.PHONY: eqcheck-lane-base

eqcheck-lane-base: $(LANE_BASE_EQCHECK)/passed

$(BASE_TREE)/revision: FORCE
	@if [ "$$(cat $@ 2>/dev/null)" != "$$(git rev-parse $(BASE_REV))" ]; then \
		git worktree remove --force $(BASE_TREE) 2>/dev/null; rm -rf $(BASE_TREE); git worktree prune; \
		git worktree add --detach $(BASE_TREE) $(BASE_REV) > /dev/null && git rev-parse $(BASE_REV) > $@; fi

$(LANE_BASE_EQCHECK)/passed: $(BASE_TREE)/revision $(SYNTH_DIR)/bbf_lane/netlist.v tools/eqcheck.yaml \
		scripts/gates_as_enables.py
	rm -rf $(LANE_BASE_EQCHECK)
	mkdir -p $(LANE_BASE_EQCHECK)/in
	gatesyn ref --top bbf_lane $(addprefix --lib ,$(LANE_EQCHECK_LIBS)) -o $(LANE_BASE_EQCHECK)/in/ref.v \
		--findings $(LANE_BASE_EQCHECK)/in/findings.txt \
		$$(sed 's|^|$(BASE_TREE)/|' $(SYNTH_DIR)/bbf_lane/files.txt) > $(LANE_BASE_EQCHECK)/ref.log 2>&1
	perl -pe 's/(u_gain_pipe\.store)\[(\d+)\]/"$$1\[" . int($$2 \/ 16) . "\]\[" . ($$2 % 16) . "\]"/ge' \
		$(SYNTH_DIR)/bbf_lane/netlist.v > $(LANE_BASE_EQCHECK)/named.v
	$(PYTHON) scripts/gates_as_enables.py $(LANE_BASE_EQCHECK)/named.v --output $(LANE_BASE_EQCHECK)/in/net.v \
		--keep u_ctrl.u_config_gate.u_cell | tee $(LANE_BASE_EQCHECK)/gates.txt
	cp -r $(SYNTH_DIR)/bbf_lane/stages $(LANE_BASE_EQCHECK)/in/st
	sed -e "s|@TOP@|bbf_lane|" -e "s|@CLOCKS@|'clk'|" -e "s|@THREADS@|$(EQCHECK_THREADS)|" \
		-e "s|@LIBS@|$(call quoted_list,$(LANE_EQCHECK_LIBS))|" \
		tools/eqcheck.yaml > $(LANE_BASE_EQCHECK)/job.yaml
	printf '%s\n' "constants: {scan_en: 0}" "race: hold" >> $(LANE_BASE_EQCHECK)/job.yaml
	cd $(LANE_BASE_EQCHECK) && /usr/bin/time -f '%e s' -o seconds.txt eqcheck --config job.yaml > verdict.txt 2>&1 \
		|| { grep -v 'search is at work' verdict.txt | tail -n 3; exit 1; }
	tail -n 1 $(LANE_BASE_EQCHECK)/verdict.txt
	touch $@
