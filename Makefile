SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

RTL = $(wildcard rtl/*.sv)

.PHONY: all synth-antenna place-antenna check-antenna prove-antenna clean-antenna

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
antenna_scripts = $(wildcard flow/scripts/antenna_*.tcl) flow/scripts/scan_swap.tcl \
	flow/scripts/legalize.tcl flow/scripts/check_placed.tcl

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

clean-antenna:
	rm -rf build/redm_antenna $(antenna_synth) $(antenna_equiv)

# top level
-include flow/redm_top/top.mk

# continuous integration: model, testbench and mutants, partition placement with
# its gate and equivalence, floorplan check, and the early sign-off of both levels
.PHONY: ci picture-antenna
ci:
	scripts/ci.sh

# layout picture of the placed partition
picture-antenna: $(antenna_results)/3_3_place_gp.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_WIDTH=900 PICTURE_PNG=doc/images/redm_antenna_placed.png \
		PICTURE_LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef" \
		openroad -exit -no_init scripts/layout_picture.tcl > build/picture_antenna.log 2>&1
