# release 1.7: the 1.6 top changed in metal alone through its spare cells.
# Every setting of the 1.6 top holds.
include $(dir $(lastword $(MAKEFILE_LIST)))../redm_top_1_6/config.mk

# the change's wiring stays on the lowest layers, so that the fewest masks change
export SPARE_ECO_ROUTING_LAYERS = M2-M5
