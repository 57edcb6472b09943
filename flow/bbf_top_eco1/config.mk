# The changed top is the top of release 1.1 under its own name, so that its results stand apart.
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/../bbf_top/config.mk
export DESIGN_NICKNAME = bbf_top_eco1
export ECO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
