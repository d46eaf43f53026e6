# release 1.6: the mended top, laid out afresh by the 1.2 top's settings with
# its spare cells, on the 1.5 partition's views and layout. It replaces the
# 1.3 top in the modem's floorplan, so it keeps that top's ports and outline.
include $(dir $(lastword $(MAKEFILE_LIST)))../redm_top_1_2/config.mk

# the 1.5 partition's abstract, from the folder of the 1.5 top, and its mean
# clock insertion, from its own routed database
ABSTRACT_DIR_1_5 = $(PROJECT_DIR)/build/redm_top_1_5/abstract
export ADDITIONAL_LEFS = $(MEMORY_LEFS) $(ABSTRACT_DIR_1_5)/redm_antenna.lef
export ADDITIONAL_LIBS = $(MEMORY_LIBS) $(ABSTRACT_DIR_1_5)/redm_antenna_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(ABSTRACT_DIR_1_5)/redm_antenna_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(ABSTRACT_DIR_1_5)/redm_antenna_fast.lib
export TOP_PARTITION_CLOCK_FILE = $(PROJECT_DIR)/build/redm_top_1_6/partition/redm_antenna_clock.txt

# The ports take the layer and shape that they have in the 1.3 top's routed
# DEF, by the grade's port script. The 1.5 partition keeps the 1.0 pins, so
# the side-edge ports still face their partition pins.
export IO_CONSTRAINTS = $(PROJECT_DIR)/flow/scripts_1100/top_pins.tcl
export TOP_FROZEN_PINS_DEF = $(PROJECT_DIR)/build/redm_top_1_3/results/6_final.def

# the 1.5 partition's layout goes into the top's GDS
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/redm_antenna_1_5/results/6_final.gds
