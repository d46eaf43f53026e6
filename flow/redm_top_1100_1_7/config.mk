# release 1.7: the grade's top changed in metal alone through its spare
# cells. Every setting of the grade's top holds.
include $(dir $(lastword $(MAKEFILE_LIST)))../redm_top_1100/config.mk

# the change's wiring stays on the lowest layers, so that the fewest masks change
export SPARE_ECO_ROUTING_LAYERS = M2-M5
