-include tools/top_tools.mk

.PHONY: synth-top place-top abstract-antenna clean-top

top_dir = build/redm_top
top_synth = $(top_dir)/synth
top_netlist = $(top_synth)/redm_top.v
top_sdc = constraints/redm_top/flow.sdc
top_results = $(call flow_results,redm_top)
top_abstract = $(top_dir)/abstract
top_stages = 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell \
	2_4_floorplan_pdn 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp

# top synthesis, the partitions as black boxes
synth-top: $(top_netlist)

$(top_netlist): $(RTL) $(top_sdc) $(wildcard constraints/redm_top/*.sdc) tools/synth.tcl \
		tools/top_tools.mk
	$(call synthesize_top,$(top_sdc),$(top_synth))

# partition abstract
# The views come from the partition's latest database, or from its placement
# when it has none yet. Each corner is written in a session of its own.
antenna_database = $(or $(firstword $(wildcard $(addprefix $(call flow_results,redm_antenna)/, \
	6_final.odb 5_route.odb 4_cts.odb 3_place.odb 3_3_place_gp.odb))), \
	$(call flow_results,redm_antenna)/3_3_place_gp.odb)
top_abstract_views = $(top_abstract)/redm_antenna.lef $(top_abstract)/redm_antenna_slow.lib \
	$(top_abstract)/redm_antenna_fast.lib

define abstract_corner
	mkdir -p $(CURDIR)/$(top_abstract)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$(CURDIR)/flow/redm_antenna/config.mk \
		WORK_HOME=$(CURDIR)/$(top_abstract) \
		RESULTS_DIR=$(call flow_results,redm_antenna) \
		LOG_DIR=$(CURDIR)/$(top_abstract) \
		REPORTS_DIR=$(CURDIR)/$(top_abstract) \
		OBJECTS_DIR=$(CURDIR)/$(top_abstract) \
		OPENROAD_EXE=$(PNR_TOOL) NUM_CORES=$(THREADS) CORNERS=$(1) \
		ABSTRACT_DATABASE=$(abspath $(antenna_database)) ABSTRACT_DIR=$(CURDIR)/$(top_abstract) \
		run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_abstract.tcl RUN_LOG_NAME_STEM=abstract_$(1) \
		> /dev/null 2>&1 || { tail -20 $(top_abstract)/abstract_$(1).log; exit 1; }
	test -s $(top_abstract)/redm_antenna_$(1).lib
endef

abstract-antenna: $(top_abstract_views)

$(top_abstract)/redm_antenna.lef $(top_abstract)/redm_antenna_slow.lib &: $(antenna_database) \
		flow/scripts/top_abstract.tcl
	$(call abstract_corner,slow)

$(top_abstract)/redm_antenna_fast.lib: $(antenna_database) flow/scripts/top_abstract.tcl
	$(call abstract_corner,fast)

# top layout through global placement
place-top: $(top_results)/3_3_place_gp.odb $(foreach stage,$(top_stages),$(top_results)/$(stage).def)

$(top_results)/1_2_yosys.v: $(top_netlist)
	mkdir -p $(@D)
	cp $< $@

$(top_results)/1_2_yosys.sdc: $(top_sdc)
	mkdir -p $(@D)
	cp $< $@

# The flow is told that its netlist and constraints are old, so it would keep
# stages made from an earlier netlist. Those are removed first.
$(top_results)/3_3_place_gp.odb: $(top_results)/1_2_yosys.v $(top_results)/1_2_yosys.sdc \
		$(top_abstract_views) flow/redm_top/config.mk $(wildcard flow/scripts/top_*.tcl) \
		$(wildcard constraints/redm_top/*.sdc)
	rm -f $(addprefix $(top_results)/,1_synth.* 2_* 3_*)
	$(call flow,redm_top,$@)

$(top_results)/%.def: $(top_results)/%.odb
	$(call stage_def,$<,$@)

clean-top:
	rm -rf $(top_dir)
