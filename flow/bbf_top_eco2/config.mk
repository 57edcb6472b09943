# The changed top is the delivered top's netlist (release 1.4's RTL with the patches of
# eco/grow_damp) laid out with the strip's floorplan, pins, hooks and settings, under its own name,
# so that its results stand apart from release 1.4's top.
ECO2_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export SYNTH_NETLIST_FILES ?= $(abspath $(ECO2_DIR)/../..)/build/eco/grow_damp/synth/bbf_top/netlist.v
include $(ECO2_DIR)/../bbf_top/config.mk
export DESIGN_NICKNAME = bbf_top_eco2
