# The 1.1 GHz grade of the partition (specification, section Speed grade
# 1.1 GHz): the 1.0 GHz partition's settings, with the grade's constraints
# and the changes below, each with its reason.
export DESIGN_NAME = redm_antenna
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

# synthesis
export SDC_FILE = $(PROJECT_DIR)/constraints/redm_antenna_1100/flow.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# The platform assigns its list after this file is read, so it is overridden here.
# DFFHQx4 and DFFLQx4 have no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
	DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

# timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# The macro row sets the width: four pairs of 2 x 16.72 um around a 19 um channel,
# 2 um between pairs and 1 um at each end make 217.76 um, or 4033 sites of 0.054 um.
# The height gives the starting utilization of 52%: the macros' 11,236 um2 and about
# 2,820 um2 of cells with the 12-entry output FIFOs, after the scan swap, port buffers
# and the placer's repair, need 27,030 um2, or 460 rows of 0.27 um (124.2 um). A margin
# of 20 sites and 4 rows carries the pins.
export CORE_AREA = 1.08 1.08 218.862 125.28
export DIE_AREA = 0 0 219.942 126.36
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/antenna_macros.tcl
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.5
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/antenna_tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/antenna_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/antenna_pins.tcl
# Side pins stay on M4 alone: a copy mirrored about X moves M4 and M6 tracks by
# different offsets, so the top could not put both layers on its own tracks.
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -corner_avoidance 2
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/legalize.tcl

# scan chains, stitched by place ahead of the placement repair
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/antenna_scan_chains.tcl

# clock tree
# The constraints are read again once the tree stands, so that the port delays
# count from the registers' mean clock arrival. The pin registers of the fft,
# command and scan inputs keep 150 ps with a zero minimum input delay, and the
# 5% derates on the tree leave them a window of a few tens of ps between setup
# at the slow corner and hold at the fast. Sign-off refers the port delays to a
# register near the mean of each corner alone and the flow to one register for
# both corners, so the two differ by several ps on these paths. Setup is
# repaired with 5 ps in hand and hold with 3 ps, which left both met at
# sign-off (run record Partition routing).
export ANTENNA_FLOW_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/antenna_clock_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/antenna_clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 3

# timing views
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
