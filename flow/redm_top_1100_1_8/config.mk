# release 1.8: the grade's 1.7 top changed in metal alone. Every setting of
# that top holds, its routing layers for the change included.
include $(dir $(lastword $(MAKEFILE_LIST)))../redm_top_1100_1_7/config.mk
