# The 1.5 partition: the 1.0 partition's RTL and settings, laid out afresh
# with spare cells under the 1.3 top (specification, section Spare cells of
# the partition). Every setting of the 1.0 partition holds but those below.
include $(dir $(lastword $(MAKEFILE_LIST)))../redm_antenna/config.mk
PARTITION_SCRIPTS_1_5 = $(PROJECT_DIR)/flow/scripts_1_5
export PARTITION_SCRIPTS = $(PARTITION_SCRIPTS_1_5)

# Pins: every pin, the scan pins included, takes its layer, shape and place
# from the 1.0 partition's routed DEF, so that the 1.3 top's wiring meets
# them. The 1.0 pin constraints and the clock pin's placement are not read.
export PRE_IO_PLACEMENT_TCL =
export IO_CONSTRAINTS = $(PARTITION_SCRIPTS_1_5)/antenna_pins.tcl
ANTENNA_FROZEN_PINS_DEF ?= $(PROJECT_DIR)/build/redm_antenna/results/6_final.def
export ANTENNA_FROZEN_PINS_DEF

# spare cells after global placement, then the scan chains toward the fixed
# scan pins
export PRE_RESIZE_TCL = $(PARTITION_SCRIPTS_1_5)/antenna_pre_resize.tcl
export SPARE_PLAN_SCRIPT = $(PROJECT_DIR)/scripts/partition_spare_plan.py
export SPARE_PREFIX = a

# Distance rule: a register of the partition has spare cells within 98 um
# (Manhattan). A fix through spares puts up to two gate levels of x1 cells
# into a path, about 60 ps at the slow corner, with the wire to the cluster
# and back. The tenth percentile of setup slack at the partition's register
# inputs on the 1.0 layout, at the slow corner in its worst mode, is 342 ps,
# which leaves 282 ps, or 197 um of wire there and back on the platform's
# signal-wire estimate (specification, section Spare cells of the partition).
export SPARE_DISTANCE = 98

# The plan reaches the registers as global placement leaves them, 4 um
# within the rule, as the top's plan does: 2 um for legalization and the
# repairs, and 2 um for the cluster's own size.
export SPARE_PLAN_DISTANCE = 94

# A cluster's kit, cell:name:count. The partition's synthesized control logic
# (the fan-in of the write control's, command input's, burst sequencer's and
# packers' registers, 1,289 cells) counted by type gives 26 gates in
# proportion over the types of at least 1% of it (make spare-mix-1-5); a
# buffer for a wire that a change makes longer and an XOR for a count or
# compare or a datapath bit make 28 gates, the top's band cluster's size, and
# one scan flop. Two lattices give every register two clusters in reach
# (specification, section Spare cells of the partition, Mix).
export SPARE_KIT = INVx1_ASAP7_75t_L:inv:7 AO32x1_ASAP7_75t_L:ao32:5 OA332x1_ASAP7_75t_L:oa332:3 \
	AND2x2_ASAP7_75t_L:and2:1 OAI21x1_ASAP7_75t_L:oai21:1 OA211x2_ASAP7_75t_L:oa211:1 \
	OA22x2_ASAP7_75t_L:oa22:1 NOR2x1_ASAP7_75t_L:nor2:1 AND3x1_ASAP7_75t_L:and3:1 \
	OAI22x1_ASAP7_75t_L:oai22:1 OA222x2_ASAP7_75t_L:oa222:1 OR2x2_ASAP7_75t_L:or2:1 \
	AO21x1_ASAP7_75t_L:ao21:1 OA21x2_ASAP7_75t_L:oa21:1 XOR2x2_ASAP7_75t_L:xor2:1 BUFx2_ASAP7_75t_L:buf:1
export SPARE_FLOP = SDFHx1_ASAP7_75t_L
export SPARE_FLOPS_PER_CLUSTER = 1
export SPARE_TIE_LOW = TIELOx1_ASAP7_75t_L
export SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_L
export SPARE_TIE_FANOUT = 8

# Pin fields: the 1.0 partition's port buffers stand up to 10 um from their
# pins (all but 14 of 394 pin loads, run record Partition base 1.5), so no
# cluster point lies within 12 um of a pin into the core, or within 5 um of
# it along the edge.
export SPARE_PIN_FIELD_DEPTH = 12
export SPARE_PIN_FIELD_SIDE = 5

# clock tree: the 1.0 repair, with the macro clock buffers kept out of the
# core's top row, where the grid is weakest beside the macro pairs
export POST_CTS_TCL = $(PARTITION_SCRIPTS_1_5)/antenna_clock_repair.tcl
