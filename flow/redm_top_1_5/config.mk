# The 1.5 top: the 1.3 top's layout unchanged, with the 1.5 partition's views
# and layout in place of the 1.0 partition's. Only the GDS merge runs in this
# folder.
include $(dir $(lastword $(MAKEFILE_LIST)))../redm_top_1_3/config.mk

ABSTRACT_DIR_1_5 = $(PROJECT_DIR)/build/redm_top_1_5/abstract
export ADDITIONAL_LEFS = $(MEMORY_LEFS) $(ABSTRACT_DIR_1_5)/redm_antenna.lef
export ADDITIONAL_LIBS = $(MEMORY_LIBS) $(ABSTRACT_DIR_1_5)/redm_antenna_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(ABSTRACT_DIR_1_5)/redm_antenna_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(ABSTRACT_DIR_1_5)/redm_antenna_fast.lib
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/redm_antenna_1_5/results/6_final.gds
