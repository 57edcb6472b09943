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
