-include tools/top_tools.mk

.PHONY: synth-top place-top abstract-antenna cts-top groute-top route-top scan-top signoff-top clean-top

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
	$(top_abstract)/redm_antenna_typical.lib $(top_abstract)/redm_antenna_fast.lib

# one corner's view in a folder: $(call abstract_corner,corner,folder)
define abstract_corner
	mkdir -p $(CURDIR)/$(2)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$(CURDIR)/flow/redm_antenna/config.mk \
		WORK_HOME=$(CURDIR)/$(2) \
		RESULTS_DIR=$(call flow_results,redm_antenna) \
		LOG_DIR=$(CURDIR)/$(2) \
		REPORTS_DIR=$(CURDIR)/$(2) \
		OBJECTS_DIR=$(CURDIR)/$(2) \
		OPENROAD_EXE=$(PNR_TOOL) NUM_CORES=$(THREADS) CORNERS=$(1) \
		ABSTRACT_DATABASE=$(abspath $(antenna_database)) ABSTRACT_DIR=$(CURDIR)/$(2) \
		run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_abstract.tcl RUN_LOG_NAME_STEM=abstract_$(1) \
		> /dev/null 2>&1 || { tail -20 $(2)/abstract_$(1).log; exit 1; }
	test -s $(2)/redm_antenna_$(1).lib
endef

abstract-antenna: $(top_abstract_views)

$(top_abstract)/redm_antenna.lef $(top_abstract)/redm_antenna_slow.lib &: $(antenna_database) \
		flow/scripts/top_abstract.tcl
	$(call abstract_corner,slow,$(top_abstract))

$(top_abstract)/redm_antenna_typical.lib: $(antenna_database) flow/scripts/top_abstract.tcl
	$(call abstract_corner,typical,$(top_abstract))

$(top_abstract)/redm_antenna_fast.lib: $(antenna_database) flow/scripts/top_abstract.tcl
	$(call abstract_corner,fast,$(top_abstract))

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
top_place_scripts = $(addprefix flow/scripts/,top_floorplan.tcl top_pins.tcl top_pdn.tcl top_bumps.tcl \
	top_place_report.tcl scan_swap.tcl)

$(top_results)/3_3_place_gp.odb: $(top_results)/1_2_yosys.v $(top_results)/1_2_yosys.sdc \
		$(top_abstract_views) flow/redm_top/config.mk $(top_place_scripts) \
		$(wildcard constraints/redm_top/*.sdc)
	rm -f $(addprefix $(top_results)/,1_synth.* 2_* 3_*)
	$(call flow,redm_top,$@)

$(top_results)/%.def: $(top_results)/%.odb
	$(call stage_def,$<,$@)

# top layout from global placement to GDS
# Each stage starts again, with every stage after it, when the database before
# it or its own scripts change.
cts-top: $(top_results)/4_cts.odb
groute-top: $(top_results)/5_1_grt.odb
route-top: $(top_results)/6_final.gds scan-top

$(top_results)/3_place.odb: $(top_results)/3_3_place_gp.odb flow/scripts/top_port_buffers.tcl \
		flow/scripts/top_scan_chains.tcl
	rm -f $(addprefix $(top_results)/,3_4_* 3_5_* 3_place.* 4_* 5_* 6_*)
	$(call flow,redm_top,$@ $(top_results)/3_place.sdc)

# mean clock insertion of the partition's registers, which the top's own
# registers are brought level with
top_partition_clock = $(top_abstract)/redm_antenna_clock.txt

$(top_partition_clock): $(antenna_database) flow/scripts/top_partition_clock.tcl
	mkdir -p $(@D)
	PARTITION_DATABASE=$(antenna_database) PARTITION_CLOCK_FILE=$@ PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		$(call odb_script,flow/scripts/top_partition_clock.tcl,$@.log)

$(top_results)/4_cts.odb: $(top_results)/3_place.odb $(top_partition_clock) \
		flow/scripts/top_clock_trunk.tcl flow/scripts/top_clock_repair.tcl $(wildcard constraints/redm_top/*.sdc)
	rm -f $(addprefix $(top_results)/,4_* 5_* 6_*)
	$(call flow,redm_top,$@)

$(top_results)/5_1_grt.odb: $(top_results)/4_cts.odb
	rm -f $(addprefix $(top_results)/,5_* 6_*)
	$(call flow,redm_top,$@)

$(top_results)/5_route.odb: $(top_results)/5_1_grt.odb
	rm -f $(addprefix $(top_results)/,5_2_* 5_3_* 5_route.* 6_*)
	$(call flow,redm_top,$@)

$(top_results)/6_final.gds $(top_results)/6_final.def &: $(top_results)/5_route.odb \
		$(antenna_results)/6_final.gds flow/scripts/top_supply_rc.tcl
	rm -f $(top_results)/6_*
	$(call flow,redm_top,$(top_results)/6_final.gds $(top_results)/6_final.sdc)
	$(call top_route_excerpt)

# scan chains of the routed top, through the partitions' own chains, for the
# shift simulation and hand-off
top_chains = $(top_dir)/redm_top.scan

scan-top: $(top_chains)

$(top_chains): $(top_results)/6_final.gds $(antenna_chains) flow/scripts/top_scan_trace.tcl
	SCAN_DATABASE=$(top_results)/6_final.odb SCAN_PARTITION_FILE=$(antenna_chains) SCAN_FILE=$@ \
		$(call odb_script,flow/scripts/top_scan_trace.tcl,$@.log)
	tail -1 $@.log

# full sign-off of the routed top
signoff-top: route-top
	signoff run signoff/redm_top.toml --out build/signoff/top_full

clean-top:
	rm -rf $(top_dir)
