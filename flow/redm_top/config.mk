export DESIGN_NAME = redm_top
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts
ABSTRACT_DIR = $(PROJECT_DIR)/build/redm_top/abstract
MEMORY_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
MEMORY_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# synthesis
export SDC_FILE = $(PROJECT_DIR)/constraints/redm_top/flow.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# macros and the partition's abstract
export ADDITIONAL_LEFS = $(MEMORY_LEFS) $(ABSTRACT_DIR)/redm_antenna.lef
export ADDITIONAL_LIBS = $(MEMORY_LIBS) $(ABSTRACT_DIR)/redm_antenna_slow.lib

# timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(ABSTRACT_DIR)/redm_antenna_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(ABSTRACT_DIR)/redm_antenna_fast.lib

# floorplan
# The die is fixed at 460 x 306 um. The floorplan script places the partitions
# by their LEF outline and narrows the core to the band between their rows.
# The rows stop 2 um short of the east and west edges, where the stream and
# FFT pins are.
export DIE_AREA = 0 0 460 306
export CORE_AREA = 2 0 458 306
export TOP_BAND_HEIGHT = 50
export TOP_CHANNEL_WIDTH = 12
export TOP_MEMORY_PAIR_OFFSET = 60
export TOP_MEMORY_PAIR_CHANNEL = 15
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/top_floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/top_pins.tcl

# power grid
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/top_bumps.tcl
export TOP_BUMP_PITCH = 50
export TOP_BUMP_PAD = 16
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_supply_rc.tcl

# placement
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_place_report.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
