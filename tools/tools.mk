# SYNTHESIS, LAYOUT AND EQUIVALENCE
include tools/synth.mk
include tools/pnr.mk
include tools/eqcheck.mk

.PHONY: equivalence-lane equivalence-release
equivalence-lane: eqcheck-lane-placed

# The gated netlists of both levels against the RTL of release 1.2.
equivalence-release: eqcheck-top eqcheck-lane-base
include tools/gate.mk
include tools/checks.mk
include tools/mutant_proofs.mk
include tools/views.mk
include tools/reports.mk
include tools/power.mk

# The layout rules name the netlists by absolute path, synthesis by the build folder.
$(PROJECT_ROOT)/build/synth/bbf_lane/netlist.v: $(SYNTH_DIR)/bbf_lane/netlist.v ;
$(PROJECT_ROOT)/build/synth/bbf_top/netlist.v: $(SYNTH_DIR)/bbf_top/netlist.v ;
include tools/correlation.mk
include tools/eco.mk
include tools/derivative.mk
