# The changed top of release 1.5 is release 1.4's top under its own name, so that its results stand
# apart.
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/../bbf_top/config.mk
export DESIGN_NICKNAME = bbf_top_eco2
