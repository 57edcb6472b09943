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
