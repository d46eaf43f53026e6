# release 1.2: the 1.1 function laid out afresh as the next base of the top,
# with spare cells for metal-only changes. Every setting of the 1.0 top holds
# but those below (Kushiro-REDM specification, sections Release 1.2 and Spare
# cells).
include $(dir $(lastword $(MAKEFILE_LIST)))../redm_top/config.mk

# spare cells after global placement, then the port buffers, scan chains and
# scan-enable tree of the 1.0 top
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/top_spare_cells.tcl
export SPARE_PLAN_SCRIPT = $(PROJECT_DIR)/scripts/spare_plan.py

# Distance rule: a register of the top has a band cluster within 25 um
# (Manhattan). A fix through a spare takes one x1 gate and the wire to the
# cluster and back; 50 ps of wire at the slow corner is 50 um, which the tenth
# percentile of the top's register slack (110 ps) holds beside two gates.
export SPARE_DISTANCE = 25

# The plan reaches the registers as global placement leaves them, within 2 um
# less than the rule. Legalization and the repairs moved a register 0.65 um
# past a plan made at the rule itself.
export SPARE_PLAN_DISTANCE = 23

# kits, cell:name:count. A band cluster holds the gates of two register
# inputs of the slot-stop change (8.8 gates an input there) by class, and
# one scan flop (two for its five inputs there); the specification's section
# Spare cells derives each count. A strip cluster holds port-side gates and
# buffers only.
export SPARE_BAND_KIT = INVx1_ASAP7_75t_L:inv:3 BUFx2_ASAP7_75t_L:buf:1 NAND2x1_ASAP7_75t_L:nand2_:1 \
	NOR2x1_ASAP7_75t_L:nor2_:1 AND2x2_ASAP7_75t_L:and2_:3 AND3x1_ASAP7_75t_L:and3_:2 \
	OR2x2_ASAP7_75t_L:or2_:1 AO21x1_ASAP7_75t_L:ao21_:3 AO22x1_ASAP7_75t_L:ao22_:2 \
	OA21x2_ASAP7_75t_L:oa21_:2 XOR2x1_ASAP7_75t_L:xor2_:1
export SPARE_STRIP_KIT = INVx1_ASAP7_75t_L:inv:2 BUFx2_ASAP7_75t_L:buf:2 NAND2x1_ASAP7_75t_L:nand2_:1 \
	NOR2x1_ASAP7_75t_L:nor2_:1 AND2x2_ASAP7_75t_L:and2_:1 OR2x2_ASAP7_75t_L:or2_:1
export SPARE_FLOP = SDFHx1_ASAP7_75t_L
export SPARE_FLOPS_PER_CLUSTER = 1
export SPARE_TIE_LOW = TIELOx1_ASAP7_75t_L
export SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_L
export SPARE_TIE_FANOUT = 16

# strip clusters, side:height in um: at least 50 um from the partitions' FFT
# pins (west, 89 to 92, 150 to 158 and 215 to 219 um) and stream pins (east,
# 89 to 219 um), whose port buffers and hold repair keep those rows
export SPARE_STRIP_POINTS = west:35 west:270 east:35 east:270

# Hold is repaired again after routing, on the parasitics that sign-off
# extracts, at both corners and with this margin in ps. The 1.0 top repaired
# hold only on estimated wires before routing, which left +1.6 ps at the fast
# corner on the FFT inputs of the south-west partition (record Top timing
# against sign-off).
export ROUTE_HOLD_MARGIN = 8
