SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

RTL = $(wildcard rtl/*.sv)

.PHONY: all synth-antenna place-antenna check-antenna prove-antenna cts-antenna groute-antenna \
	route-antenna scan-antenna views-antenna signoff-antenna clean-antenna

all: place-antenna prove-antenna

# partition synthesis
antenna_synth = build/synth/redm_antenna
antenna_netlist = $(antenna_synth)/redm_antenna.v
antenna_sdc = constraints/redm_antenna/flow.sdc

synth-antenna: $(antenna_netlist)

$(antenna_netlist): $(RTL) $(wildcard constraints/redm_antenna/*.sdc) tools/synth.tcl
	$(call synthesize,redm_antenna,$(antenna_sdc),$(antenna_synth))

# partition layout through global placement
# The flow is run afresh from the netlist whenever an input changes, since it
# follows neither the netlist handed in nor its hook scripts.
antenna_results = $(call flow_results,redm_antenna)
antenna_stages = 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell \
	2_floorplan 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp
antenna_scripts = $(addprefix flow/scripts/,antenna_macros.tcl antenna_tapcell.tcl antenna_pdn.tcl \
	antenna_pins.tcl scan_swap.tcl legalize.tcl check_placed.tcl)

place-antenna: check-antenna

$(antenna_results)/1_2_yosys.v: $(antenna_netlist)
	mkdir -p $(@D)
	cp $< $@

$(antenna_results)/1_2_yosys.sdc: $(antenna_sdc)
	mkdir -p $(@D)
	cp $< $@

$(antenna_results)/3_3_place_gp.odb: $(antenna_results)/1_2_yosys.v $(antenna_results)/1_2_yosys.sdc \
		flow/redm_antenna/config.mk $(antenna_scripts) $(wildcard constraints/redm_antenna/*.sdc)
	rm -f $(antenna_results)/1_synth.* $(antenna_results)/2_* $(antenna_results)/3_*
	$(call flow,redm_antenna,$@)
	$(call place_excerpt,redm_antenna)

$(antenna_results)/%.def: $(antenna_results)/%.odb
	$(call stage_def,$<,$@)

# flow gate: every constraint file of the level against the placed database
antenna_check_sdcs = $(antenna_sdc) $(foreach mode,func shift capture mbist,constraints/redm_antenna/$(mode).sdc)

$(antenna_results)/3_3_place_gp.check: $(antenna_results)/3_3_place_gp.odb $(antenna_check_sdcs) \
		flow/scripts/check_placed.tcl $(foreach stage,$(antenna_stages),$(antenna_results)/$(stage).def)
	$(foreach sdc,$(antenna_check_sdcs),$(call check_stage,redm_antenna,3_3_place_gp,$(sdc)) &&) true
	touch $@

check-antenna: $(antenna_results)/3_3_place_gp.check

# the last netlist of the flow against the RTL
antenna_equiv = build/equiv/redm_antenna

prove-antenna: $(antenna_equiv)/proved

$(antenna_equiv)/proved: $(antenna_results)/3_3_place_gp.odb $(RTL)
	$(call prove,redm_antenna,$<,$(@D))
	touch $@

# partition layout from global placement to GDS
# Each stage starts again, with every stage after it, when the database before
# it or its own hooks change. The chains are stitched ahead of the placement
# repair, so the placed database that the gate and the proof read has none.
cts-antenna: $(antenna_results)/4_cts.odb
groute-antenna: $(antenna_results)/5_1_grt.odb
route-antenna: $(antenna_results)/6_final.gds scan-antenna

$(antenna_results)/3_place.odb: $(antenna_results)/3_3_place_gp.odb flow/scripts/antenna_scan_chains.tcl
	rm -f $(addprefix $(antenna_results)/,3_4_* 3_5_* 3_place.* 4_* 5_* 6_*)
	$(call flow,redm_antenna,$@ $(antenna_results)/3_place.sdc)

$(antenna_results)/4_cts.odb: $(antenna_results)/3_place.odb flow/scripts/antenna_clock_prepare.tcl \
		flow/scripts/antenna_clock_repair.tcl $(antenna_sdc) $(wildcard constraints/redm_antenna/*.sdc)
	rm -f $(addprefix $(antenna_results)/,4_* 5_* 6_*)
	$(call flow,redm_antenna,$@)

$(antenna_results)/5_1_grt.odb: $(antenna_results)/4_cts.odb
	rm -f $(addprefix $(antenna_results)/,5_* 6_*)
	$(call flow,redm_antenna,$@)

$(antenna_results)/5_route.odb: $(antenna_results)/5_1_grt.odb
	rm -f $(addprefix $(antenna_results)/,5_2_* 5_3_* 5_route.* 6_*)
	$(call flow,redm_antenna,$@)

$(antenna_results)/6_final.gds $(antenna_results)/6_final.def &: $(antenna_results)/5_route.odb
	rm -f $(antenna_results)/6_*
	$(call flow,redm_antenna,$(antenna_results)/6_final.gds $(antenna_results)/6_final.sdc)
	$(call route_excerpt,redm_antenna)

# scan chains of the routed database, for the shift simulation and hand-off
antenna_chains = build/redm_antenna/redm_antenna.scan

scan-antenna: $(antenna_chains)

$(antenna_chains): $(antenna_results)/6_final.gds flow/scripts/scan_trace.tcl
	SCAN_DATABASE=$(antenna_results)/6_final.odb SCAN_FILE=$@ $(call odb_script,flow/scripts/scan_trace.tcl,$@.log)

# hand-off views of the routed partition, a session for each corner
antenna_views = build/redm_antenna/views

views-antenna: $(foreach corner,slow typical fast,$(antenna_views)/redm_antenna_$(corner).lib)

$(antenna_views)/redm_antenna.lef $(antenna_views)/redm_antenna_slow.lib &: $(antenna_results)/6_final.gds \
		flow/scripts/top_abstract.tcl
	$(call abstract_corner,slow,$(antenna_views))

$(antenna_views)/redm_antenna_%.lib: $(antenna_results)/6_final.gds flow/scripts/top_abstract.tcl
	$(call abstract_corner,$*,$(antenna_views))

# full sign-off of the routed partition
signoff-antenna: route-antenna
	signoff run signoff/redm_antenna.toml --out build/signoff/antenna_full

# the partition's drop and power on the all-macro MBIST workload
signoff-antenna-mbist: route-antenna
	signoff run signoff/redm_antenna_mbist.toml --only lock,power,ir --out build/signoff/antenna_mbist

clean-antenna:
	rm -rf build/redm_antenna $(antenna_synth) $(antenna_equiv)

# top level
-include flow/redm_top/top.mk

# continuous integration: model, testbench and mutants, partition placement with
# its gate and equivalence, floorplan check, and the early sign-off of both levels
.PHONY: ci picture-antenna picture-top picture-antenna-routed
ci:
	scripts/ci.sh

# layout pictures of the routed top with the partitions merged (M1 to M6) and
# of the routed partition
PYTHON_EXE ?= /opt/eda/bin/python

picture-top: $(call flow_results,redm_top)/6_final.gds
	$(PYTHON_EXE) scripts/gds_picture.py --gds $< --layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
		--png doc/images/redm_top_routed.png --width 640 --hide-from 70

picture-antenna-routed: $(call flow_results,redm_antenna)/6_final.gds
	$(PYTHON_EXE) scripts/gds_picture.py --gds $< --layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
		--png doc/images/redm_antenna_routed.png --width 900

# layout picture of the placed partition
picture-antenna: $(antenna_results)/3_3_place_gp.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_WIDTH=900 PICTURE_PNG=doc/images/redm_antenna_placed.png \
		PICTURE_LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef" \
		openroad -exit -no_init scripts/layout_picture.tcl > build/picture_antenna.log 2>&1
-include scripts/checks.mk

# Release 1.8: every level from the RTL to GDS, the earlier releases rebuilt
# and compared with their checksums (the 1.1 GHz grade's layouts included),
# the MBIST status mend made in metal alone on the 1.7 top and on the grade's
# 1.7 top, and for both changed tops: the sign-off command, their MBIST drop,
# the project's checks and the release runs. The partitions are unchanged
# since release 1.6 and are rebuilt to their checksums, and each takes one
# sign-off run, which the top's sign-off needs at the partition's level. The
# bridge's reset bench runs on the 1.7 copies and must fail on the 1.6 copy,
# and the MBIST reset bench runs on the 1.8 copies and must fail on the 1.7
# copy. The descriptor read bench runs on both 1.8 copies and must fail on
# the 1.8 copy with a fixed-priority arbiter. Runs go side by side as far as
# memory allows, and two top sign-off runs never together. Each is counted at
# the peak memory (GB, the sum of its processes' proportional set sizes,
# rounded up) that the release records give; logs and measured peaks are in
# build/release.
release_runs = \
	antenna:$(peak_layout):-:route-antenna \
	top-1-0:$(peak_layout):antenna:route-top \
	synth-1-1:$(peak_layout):top-1-0:synth-eco \
	eco:$(peak_layout):synth-1-1:route-eco \
	top-1-2:$(peak_layout):synth-1-1:route-top-1-2 \
	synth-1-3:$(peak_layout):top-1-2:synth-eco13 \
	top-1-3:$(peak_layout):synth-1-3:route-top-1-3 \
	antenna-1-5:$(peak_layout):antenna:route-antenna-1-5 \
	top-1-5:$(peak_layout):top-1-3,antenna-1-5:route-top-1-5 \
	spares-1-5:$(peak_spares):antenna-1-5:spares-1-5 \
	top-1-6:$(peak_layout):top-1-3,top-1-5:route-top-1-6 \
	top-1100:$(peak_layout):top-1-3:route-top-1100 \
	arcs-1-5:$(peak_arcs):top-1-5:arcs-1-5 \
	antenna-1-5-signoff:$(peak_antenna_signoff):arcs-1-5:signoff-antenna-1-5 \
	antenna-1100-signoff:$(peak_antenna_signoff):top-1100:signoff-antenna-1100 \
	synth-1-7:$(peak_layout):top-1-2:synth-1-7 \
	top-1-7:$(peak_layout):top-1-6,synth-1-7:route-top-1-7 \
	top-1100-1-7:$(peak_layout):top-1100,synth-1-7:route-top-1100-1-7 \
	bridge-reset:$(peak_layout):top-1-7,top-1100-1-7:check-bridge-reset-all \
	synth-1-8:$(peak_layout):synth-1-7:synth-1-8 \
	top-1-8:$(peak_layout):top-1-7,synth-1-8:route-top-1-8 \
	top-1100-1-8:$(peak_layout):top-1100-1-7,synth-1-8:route-top-1100-1-8 \
	mbist-reset:$(peak_layout):top-1-8,top-1100-1-8:check-mbist-reset-all \
	descriptor-read:$(peak_layout):mbist-reset:check-descriptor-read-all \
	top-1-8-signoff:$(peak_top_signoff):top-1-8,antenna-1-5-signoff:signoff-top-1-8 \
	top-1-8-mbist:$(peak_top_mbist):top-1-8:signoff-top-1-8-mbist \
	top-1-8-checks:$(peak_top_checks):top-1-8:checks-top-1-8 \
	top-1100-signoff:$(peak_top_signoff):top-1100-1-8,antenna-1100-signoff:signoff-top-1100 \
	top-1100-mbist:$(peak_top_mbist):top-1100-1-8:signoff-top-1100-mbist \
	top-1100-checks:$(peak_top_checks):top-1100-1-8:checks-top-1100-1-8 \
	rebuilt:$(peak_rebuilt):eco,top-1-2,top-1-3,top-1-6,top-1100,top-1-7,top-1100-1-7,top-1-8,top-1100-1-8:check-rebuilt-all-1-8 \
	top-1-8-release:$(peak_top_signoff):top-1-8-signoff:release-top-1-8 \
	top-1100-release:$(peak_top_signoff):top-1100-signoff:release-top-1100
peak_layout = 2
peak_antenna_signoff = 16
peak_top_signoff = 21
peak_top_mbist = 3
peak_top_checks = 2
peak_rebuilt = 17
peak_spares = 2
peak_arcs = 6

.PHONY: signoff signoff-1-1
signoff:
	python3 scripts/run_within_memory.py --logs build/release \
		--exclusive top-1-8-signoff,top-1-8-release,top-1100-signoff,top-1100-release $(release_runs)

# release 1.1: every level, the sign-off command on each, the project's checks
# on the 1.0 top, then the slot-stop ECO, its sign-off and the checks on it
signoff-1-1:
	$(MAKE) signoff-antenna
	$(MAKE) signoff-antenna-mbist
	$(MAKE) signoff-top
	signoff run signoff/redm_top_mbist.toml --only lock,power,ir --out build/signoff/top_mbist
	$(MAKE) -k checks
	$(MAKE) signoff-eco
	$(MAKE) -k checks-eco

# hand-off views of both routed levels
include flow/handoff.mk

# release 1.1
-include eco/eco.mk
-include proofs/proofs.mk

# release 1.2
-include flow/redm_top_1_2/top_1_2.mk

# release 1.3
-include eco/release_1_3.mk
-include flow/redm_top_1_3/top_1_3.mk

# release 1.4: the 1.1 GHz grade
-include flow/grade_1100.mk
-include scripts/checks_1100.mk
-include flow/handoff_1100.mk

# release 1.5: the next base of the 1.0 GHz partition, with spare cells
-include flow/release_1_5.mk
-include flow/release_1_5_spares.mk
-include flow/handoff_1_5.mk

# release 1.6: the mended top of both products, laid out afresh
-include eco/release_1_6.mk
-include flow/redm_top_1_6/top_1_6.mk
-include flow/handoff_1_6.mk

# release 1.7: the core handshake's mend, metal-only on both products' tops
-include eco/release_1_7.mk
-include flow/redm_top_1_7/top_1_7.mk
-include flow/redm_top_1100_1_7/top_1100_1_7.mk
-include flow/handoff_1_7.mk

# release 1.8: the MBIST status at a core reset, metal-only on both products' tops
-include eco/release_1_8.mk
-include flow/redm_top_1_8/top_1_8.mk
-include flow/redm_top_1100_1_8/top_1100_1_8.mk
-include flow/handoff_1_8.mk
