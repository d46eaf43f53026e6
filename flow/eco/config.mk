# release 1.1: the slot-stop ECO on the routed top of release 1.0, with the
# top's own settings
include $(dir $(lastword $(MAKEFILE_LIST)))../redm_top/config.mk
