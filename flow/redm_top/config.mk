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
# The die is fixed at 470 x 306 um. The floorplan script places the partitions
# by their LEF outline, centred, which leaves a strip of about 9 um at the east
# and west edges. Rows stand in the band and in those strips, where the port
# buffers sit beside their ports.
export DIE_AREA = 0 0 470 306
export CORE_AREA = 1.08 0 468.92 306
export TOP_BAND_HEIGHT = 50
export TOP_CHANNEL_WIDTH = 12
export TOP_MEMORY_PAIR_CENTRES = 70 170
export TOP_MEMORY_PAIR_CHANNEL = 15
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/top_floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/top_pins.tcl

# scan flops after the floorplan
# The TAP's registers and every synchronizer stage stay plain flops.
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export SCAN_EXCLUDE = u_tap.* *_sync.* u_core_reset.* u_apb_reset.* u_jtag_reset.* u_apb_bridge.u_core_ready.*

# power grid
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/top_bumps.tcl
export TOP_BUMP_PITCH = 50
export TOP_BUMP_PAD = 16
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_supply_rc.tcl

# placement
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_place_report.tcl

# port buffers and scan segments, ahead of the placement repair
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/top_port_buffers.tcl

# clock tree
# The trunk and its four branches are built by script and kept. The tree
# builder then takes the top's own registers below the centre, and pclk and
# tck. The constraints are read again once the trees stand, so that the port
# delays count from the registers' mean clock arrival.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_clock_trunk.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_FLOW_SDC = $(SDC_FILE)
export TOP_PARTITION_CLOCK_FILE = $(ABSTRACT_DIR)/redm_antenna_clock.txt
export TOP_CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export TOP_CLOCK_TRUNK_STEPS = 2
export TOP_CLOCK_DELAY_BUFFER = BUFx12_ASAP7_75t_L
# The top's registers are clocked 40 ps ahead of the partitions' on purpose.
# The ready inputs count their 500 ps port delay from the top's mean register
# clock and cross the band to the west partitions, which left them 17 ps
# short with the two levels' registers level. Skew over all sinks stays
# under 100 ps.
export TOP_CLOCK_LEAD = 40
export TOP_CLOCK_MAX_SKEW = 40
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# Sign-off, one corner a session, read an fft input 5.6 ps worse in hold than
# the flow with both corners loaded, so hold is repaired with 10 ps in hand.
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 10

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_route_layers.tcl

# the partition's layout goes into the top's GDS
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/redm_antenna/results/6_final.gds
