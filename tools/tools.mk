# SYNTHESIS, LAYOUT AND EQUIVALENCE
include tools/synth.mk
include tools/pnr.mk
include tools/eqcheck.mk

.PHONY: equivalence-lane
equivalence-lane: eqcheck-lane-placed
include tools/gate.mk
