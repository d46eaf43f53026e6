# release 1.8: the 1.7 top changed in metal alone through its spare cells.
# Every setting of the 1.7 top holds, its routing layers for the change included.
include $(dir $(lastword $(MAKEFILE_LIST)))../redm_top_1_7/config.mk
