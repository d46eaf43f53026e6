# The 1.1 GHz grade of the top (specification, section Speed grade 1.1 GHz):
# a copy of the 1.0 top's settings and of the 1.2 top's spare cells, with the
# grade's constraints, the grade's partition views and the changes below,
# each with its reason. The 1.0 to 1.3 builds never read this file.
export DESIGN_NAME = redm_top
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts
GRADE_SCRIPTS = $(PROJECT_DIR)/flow/scripts_1100
export TOP_BASE_SCRIPTS = $(FLOW_SCRIPTS)
ABSTRACT_DIR = $(PROJECT_DIR)/build/redm_top_1100/abstract
MEMORY_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
MEMORY_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# synthesis
# the grade's constraints: the 1.0 top's at 909 ps, with the bound on the core
# reset into the partitions that release 1.2 added (its file gives the reason)
export SDC_FILE = $(PROJECT_DIR)/constraints/redm_top_1100/flow.sdc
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
# the ports keep the 1.3 top's layers and shapes, read from its routed DEF
export IO_CONSTRAINTS = $(GRADE_SCRIPTS)/top_pins.tcl
export TOP_FROZEN_PINS_DEF = $(PROJECT_DIR)/build/redm_top_1_3/results/6_final.def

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
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/redm_antenna_1100/results/6_final.gds

# spare cells after global placement, then the port buffers, scan chains and
# scan-enable tree of the 1.0 top, then the repeaters of the west partitions'
# streams: three BUFx12f in the band at these x (um), each chain in the half
# of the band beside its partition (specification, section Speed grade 1.1 GHz)
export PRE_RESIZE_TCL = $(GRADE_SCRIPTS)/top_pre_resize.tcl
export TOP_STREAM_REPEATER = BUFx12f_ASAP7_75t_SL
export TOP_STREAM_REPEATER_X = 250 320 390
export TOP_STREAM_BAND = 128 178
export SPARE_PLAN_SCRIPT = $(PROJECT_DIR)/scripts/spare_plan.py

# Distance rule: a register of the top has a band cluster within 25 um
# (Manhattan). A fix through spares puts up to two gate levels of x1 cells
# into a path, with the wire to the cluster and back; 50 ps of that wire at
# the slow corner, on the platform's signal-wire estimate, is about 50 um,
# which the tenth percentile of the top's register slack on the 1.1 layout
# (110 ps at the slow corner; 106 ps in the control logic) holds beside the
# two gates (specification, section Spare cells).
export SPARE_DISTANCE = 25

# The plan reaches the registers as global placement leaves them, 4 um
# within the rule: 2 um for legalization and the repairs, which moved a
# register 0.65 um past a plan made at the rule, and 2 um for the cluster's
# own size, since each spare cell is counted from its own centre.
export SPARE_PLAN_DISTANCE = 21

# kits, cell:name:count. A band cluster holds half of the slot-stop change's
# gates in each cell type, rounded up, with a buffer and an XOR that it did
# not use, and one scan flop; two lattices give every register two clusters
# in reach, and so the whole worked case: 44 gates by type and 2 flops. A
# strip cluster holds port-side gates and buffers only.
export SPARE_BAND_KIT = INVx1_ASAP7_75t_L:inv:4 AND2x2_ASAP7_75t_L:and2:3 AND3x1_ASAP7_75t_L:and3:2 \
	AND4x1_ASAP7_75t_L:and4:1 AND5x1_ASAP7_75t_L:and5:2 NOR2x1_ASAP7_75t_L:nor2:1 OR4x1_ASAP7_75t_L:or4:1 \
	AO21x1_ASAP7_75t_L:ao21:2 AO32x1_ASAP7_75t_L:ao32:2 AO332x1_ASAP7_75t_L:ao332:2 \
	AO221x1_ASAP7_75t_L:ao221:1 AO33x2_ASAP7_75t_L:ao33:1 OA21x2_ASAP7_75t_L:oa21:1 \
	OA332x1_ASAP7_75t_L:oa332:1 OA22x2_ASAP7_75t_L:oa22:1 OA211x2_ASAP7_75t_L:oa211:1 \
	BUFx2_ASAP7_75t_L:buf:1 XOR2x1_ASAP7_75t_L:xor2:1
export SPARE_STRIP_KIT = INVx1_ASAP7_75t_L:inv:2 BUFx2_ASAP7_75t_L:buf:2 NAND2x1_ASAP7_75t_L:nand2:1 \
	NOR2x1_ASAP7_75t_L:nor2:1 AND2x2_ASAP7_75t_L:and2:1 OR2x2_ASAP7_75t_L:or2:1
export SPARE_FLOP = SDFHx1_ASAP7_75t_L
export SPARE_FLOPS_PER_CLUSTER = 1
export SPARE_PCLK_FLOPS = 2
export SPARE_TIE_LOW = TIELOx1_ASAP7_75t_L
export SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_L
export SPARE_TIE_FANOUT = 8

# the worked case that every register must find in reach on the final
# layout, cell:count, and the spare flops on its clock
export SPARE_WORKED_CASE = INVx1_ASAP7_75t_L:7 AND2x2_ASAP7_75t_L:6 AND5x1_ASAP7_75t_L:4 AO21x1_ASAP7_75t_L:4 \
	AO32x1_ASAP7_75t_L:4 AND3x1_ASAP7_75t_L:3 AO332x1_ASAP7_75t_L:3 AND4x1_ASAP7_75t_L:2 \
	OA21x2_ASAP7_75t_L:2 OA332x1_ASAP7_75t_L:2 AO221x1_ASAP7_75t_L:2 NOR2x1_ASAP7_75t_L:1 \
	AO33x2_ASAP7_75t_L:1 OA22x2_ASAP7_75t_L:1 OA211x2_ASAP7_75t_L:1 OR4x1_ASAP7_75t_L:1
export SPARE_WORKED_CASE_FLOPS = clk:2

# strip clusters, side:height in um: between and beyond the partitions' FFT
# pins (west, 89 to 92, 150 to 158 and 215 to 219 um) and stream pins (east,
# 89 to 219 um), whose port buffers and hold repair keep the strip rows
# beside them
export SPARE_STRIP_POINTS = west:121 west:187 east:70 east:235

# Hold is repaired again after routing, on the parasitics that sign-off
# extracts, at both corners and with this margin in ps. The 1.0 top repaired
# hold only on estimated wires before routing, which left +1.6 ps at the fast
# corner on the FFT inputs of the south-west partition (record Top timing
# against sign-off). A margin of 5 ps holds the view's last difference from
# sign-off's (under 0.3 ps) with room, and needs fewer buffers than 8.
export ROUTE_HOLD_MARGIN = 5

# The ready inputs' ECO after the hold repair after routing
# (flow/scripts_1100/ready_inputs_eco.tcl gives the reason): the cells that
# may stand in for a hold buffer on a ready input and for the port buffer of
# an east one, the hold slack in ps that each swap must leave at the fast
# corner (the flow's own hold margin), and how far in um a first repeater may
# stand from the midpoint of its two hops before it is moved.
export READY_ECO_CELLS = BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL HB1xp67_ASAP7_75t_SL \
	HB2xp67_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L HB1xp67_ASAP7_75t_L \
	HB2xp67_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL
export READY_ECO_PORT_CELLS = BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL \
	BUFx12f_ASAP7_75t_SL
export READY_ECO_HOLD_MARGIN = 10
export READY_ECO_REPEATER_SLACK_UM = 10
