# The changed top is the delivered top's netlist (release 1.4's RTL with the patches of
# eco/grow_damp) laid out with the strip's floorplan, pins, hooks and settings, under its own name,
# so that its results stand apart from release 1.4's top.
ECO2_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export SYNTH_NETLIST_FILES ?= $(abspath $(ECO2_DIR)/../..)/build/eco/grow_damp/synth/bbf_top/netlist.v
include $(ECO2_DIR)/../bbf_top/config.mk
export DESIGN_NICKNAME = bbf_top_eco2

# SETUP REPAIR ON THE ROUTED DATABASE
# The kick return from lane 2 to u_kick_merge.lane_keep[2], the top's tightest boundary group, left
# the global route with its margin and missed the top's share by 26 ps after detailed routing in the
# layout's extraction with the lanes' budget views (8 ps in the boundary check, run 029), through an
# inv_1 and a nor2_1 each driving seven or eight gates of the 104:1 mask multiplexer. Misses of the
# routed database are mended by the next drive strength of the gates on their path
# (flow/common/setup_eco.tcl), to 30 ps, over the 18 ps by which the layout's view read this path
# worse than the boundary check.
export SETUP_ECO_MARGIN = 0.03
