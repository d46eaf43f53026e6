# release 1.2: the 1.1 function laid out afresh as the next base of the top,
# with spare cells for metal-only changes. Every setting of the 1.0 top holds
# but those below (Kushiro-REDM specification, sections Release 1.2 and Spare
# cells).
include $(dir $(lastword $(MAKEFILE_LIST)))../redm_top/config.mk

# the 1.0 top's constraints with a tighter bound on the core reset into the
# partitions (constraints/redm_top_1_2/flow.sdc gives the reason)
export SDC_FILE = $(PROJECT_DIR)/constraints/redm_top_1_2/flow.sdc

# spare cells after global placement, then the port buffers, scan chains and
# scan-enable tree of the 1.0 top
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/top_spare_cells.tcl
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
