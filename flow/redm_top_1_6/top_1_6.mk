# release 1.6: the mended top, laid out afresh from the netlist of the 1.6
# copy by the 1.2 top's flow and scripts, spare cells included. It builds in
# build/redm_top_1_6 on the 1.5 partition's views, chains and GDS, with the
# 1.3 top's ports and outline; the rules of the earlier tops are untouched.

.PHONY: place-top-1-6 cts-top-1-6 groute-top-1-6 route-top-1-6 scan-top-1-6 spares-top-1-6 \
	checks-top-1-6 signoff-top-1-6 signoff-top-1-6-mbist release-top-1-6 clean-top-1-6 picture-top-1-6

top16 = redm_top_1_6
top16_dir = build/$(top16)
top16_results = $(call flow_results,$(top16))
top16_logs = $(call flow_dir,$(top16))/logs

# The flow is told that its netlist and constraints are old, so it would keep
# stages made from an earlier netlist. Those are removed first.
$(top16_results)/1_2_yosys.v: $(eco16_netlist)
	mkdir -p $(@D)
	cp $< $@

$(top16_results)/1_2_yosys.sdc: $(top12_sdc) $(top_sdc)
	mkdir -p $(@D)
	cp $< $@

# mean clock insertion of the 1.5 partition's registers
top16_partition_clock = $(top16_dir)/partition/redm_antenna_clock.txt

$(top16_partition_clock): $(a15_results)/6_final.gds flow/scripts/top_partition_clock.tcl
	mkdir -p $(@D)
	PARTITION_DATABASE=$(a15_results)/6_final.odb PARTITION_CLOCK_FILE=$@ PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		$(call odb_script,flow/scripts/top_partition_clock.tcl,$@.log)

# The ports are read from the 1.3 top's routed DEF, which is checked for
# rather than made, so that this rule never starts the 1.3 top's build.
top16_place_scripts = $(addprefix flow/scripts/,top_floorplan.tcl top_pdn.tcl top_bumps.tcl \
	top_place_report.tcl scan_swap.tcl) flow/scripts_1100/top_pins.tcl

place-top-1-6: $(top16_results)/3_3_place_gp.odb $(top16_results)/3_3_place_gp.def

$(top16_results)/3_3_place_gp.odb: $(top16_results)/1_2_yosys.v $(top16_results)/1_2_yosys.sdc \
		$(t15_abstract_views) flow/redm_top/config.mk flow/$(top12)/config.mk flow/$(top16)/config.mk \
		$(top16_place_scripts) $(wildcard constraints/redm_top/*.sdc)
	@test -s $(top13_results)/6_final.def || { echo "the 1.3 top's routed DEF, whose ports the 1.6 top keeps, is missing: make route-top-1-3"; exit 1; }
	rm -f $(addprefix $(top16_results)/,1_synth.* 2_* 3_*)
	$(call flow,$(top16),$@)

$(top16_results)/%.def: $(top16_results)/%.odb
	$(call stage_def,$<,$@)

# spare cells, port buffers and scan chains ahead of the placement repair
cts-top-1-6: $(top16_results)/4_cts.odb
groute-top-1-6: $(top16_results)/5_1_grt.odb

$(top16_results)/3_place.odb: $(top16_results)/3_3_place_gp.odb flow/scripts/top_spare_cells.tcl \
		scripts/spare_plan.py flow/scripts/top_port_buffers.tcl flow/scripts/top_scan_chains.tcl
	rm -f $(addprefix $(top16_results)/,3_4_* 3_5_* 3_place.* 4_* 5_* 6_*)
	$(call flow,$(top16),$@ $(top16_results)/3_place.sdc)
	grep -h '^spare' $(top16_logs)/3_4_place_resized.log

$(top16_results)/4_cts.odb: $(top16_results)/3_place.odb $(top16_partition_clock) \
		flow/scripts/top_clock_trunk.tcl flow/scripts/top_clock_repair.tcl $(top12_sdc) $(wildcard constraints/redm_top/*.sdc)
	rm -f $(addprefix $(top16_results)/,4_* 5_* 6_*)
	$(call flow,$(top16),$@)

$(top16_results)/5_1_grt.odb: $(top16_results)/4_cts.odb
	rm -f $(addprefix $(top16_results)/,5_* 6_*)
	$(call flow,$(top16),$@)

$(top16_results)/5_route.odb: $(top16_results)/5_1_grt.odb
	rm -f $(addprefix $(top16_results)/,5_2_* 5_3_* 5_route.* 6_* route_*)
	$(call flow,$(top16),$@ $(top16_results)/5_route.sdc)

# hold repair after routing on sign-off's extraction, as for release 1.2,
# with the 1.5 partition's views
top16_lefs = $(addprefix $(eco_kit)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_128x64.lef fakeram7_256x32.lef) $(t15_abstract)/redm_antenna.lef
top16_view_libs = $(call cell_libs,$(call corner_code,$(1))) $(kit_libs)/fakeram7_128x64.lib \
	$(kit_libs)/fakeram7_256x32.lib $(t15_abstract)/redm_antenna_$(1).lib

$(top16_results)/route_start.spef: $(top16_results)/5_route.def flow/scripts/extract_parasitics.tcl
	PLATFORM_DIR=$(eco_kit) EXTRACT_LEFS="$(top16_lefs)" EXTRACT_DEF=$< EXTRACT_SPEF=$@ \
		openroad -no_splash -exit flow/scripts/extract_parasitics.tcl > $(top16_logs)/route_start_extract.log 2>&1 \
		|| { tail -20 $(top16_logs)/route_start_extract.log; exit 1; }

$(top16_results)/route_start_view.txt: $(top16_results)/route_start.spef flow/scripts/eco_view.tcl \
		$(wildcard constraints/redm_top/*.sdc)
	SLOW_LIB_FILES="$(call top16_view_libs,slow)" FAST_LIB_FILES="$(call top16_view_libs,fast)" \
		EXTRACT_LEFS="$(top16_lefs)" EXTRACT_DEF=$(top16_results)/5_route.def EXTRACT_SPEF=$< ECO_VIEW=$@ \
		openroad -no_splash -exit flow/scripts/eco_view.tcl > $(top16_logs)/route_start_view.log 2>&1 \
		|| { tail -20 $(top16_logs)/route_start_view.log; exit 1; }
	cat $@

$(top16_results)/6_1_fill.odb: $(top16_results)/5_route.odb $(top16_results)/route_start_view.txt \
		flow/scripts/route_hold_repair.tcl
	rm -f $(top16_results)/6_*
	HOLD_IN_ODB=5_route.odb HOLD_SPEF=$(top16_results)/route_start.spef \
		HOLD_VIEW=$(top16_results)/route_start_view.txt HOLD_PROJECT=$(CURDIR) HOLD_OUT_ODB=$@ \
		$(call flow,$(top16),run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_hold_repair.tcl \
		RUN_LOG_NAME_STEM=6_0_route_hold) > /dev/null
	cp $(top16_results)/5_route.sdc $(top16_results)/6_1_fill.sdc
	grep -h '^route hold' $(top16_logs)/6_0_route_hold.log

$(top16_results)/route_hold.spef: $(top16_results)/6_1_fill.def flow/scripts/extract_parasitics.tcl
	PLATFORM_DIR=$(eco_kit) EXTRACT_LEFS="$(top16_lefs)" EXTRACT_DEF=$< EXTRACT_SPEF=$@ \
		openroad -no_splash -exit flow/scripts/extract_parasitics.tcl > $(top16_logs)/route_hold_extract.log 2>&1 \
		|| { tail -20 $(top16_logs)/route_hold_extract.log; exit 1; }

$(top16_results)/route_hold_view.txt: $(top16_results)/route_hold.spef flow/scripts/eco_view.tcl \
		$(wildcard constraints/redm_top/*.sdc)
	SLOW_LIB_FILES="$(call top16_view_libs,slow)" FAST_LIB_FILES="$(call top16_view_libs,fast)" \
		EXTRACT_LEFS="$(top16_lefs)" EXTRACT_DEF=$(top16_results)/6_1_fill.def EXTRACT_SPEF=$< ECO_VIEW=$@ \
		openroad -no_splash -exit flow/scripts/eco_view.tcl > $(top16_logs)/route_hold_view.log 2>&1 \
		|| { tail -20 $(top16_logs)/route_hold_view.log; exit 1; }
	cat $@

# The 1.6 source copy is made here, so that the sign-off runs that follow
# side by side find it made.
route-top-1-6: $(top16_results)/6_final.gds $(top16_results)/6_final.sdc $(top16_results)/route_hold_view.txt \
	scan-top-1-6 spares-top-1-6 eco16-sources

$(top16_results)/6_final.gds $(top16_results)/6_final.def &: $(top16_results)/6_1_fill.odb \
		$(a15_results)/6_final.gds flow/scripts/top_supply_rc.tcl
	rm -f $(top16_results)/6_final.*
	$(call flow,$(top16),do-6_report do-gds) > $(top16_logs)/6_final.make.log
	test -s $(top16_results)/6_final.gds

# the constraints of the final database, as the flow's final stage copies them
$(top16_results)/6_final.sdc: $(top16_results)/6_final.gds
	cp $(top16_results)/6_1_fill.sdc $@

# scan chains of the routed top, through the 1.5 partition's own chains
top16_chains = $(top16_dir)/redm_top.scan

scan-top-1-6: $(top16_chains)

$(top16_chains): $(top16_results)/6_final.gds $(a15_chains) flow/scripts/top_scan_trace.tcl
	SCAN_DATABASE=$(top16_results)/6_final.odb SCAN_PARTITION_FILE=$(a15_chains) SCAN_FILE=$@ \
		$(call odb_script,flow/scripts/top_scan_trace.tcl,$@.log)
	tail -1 $@.log

# The spares as placed: counts, worst distance, utilization, and the list.
# The report reads the spare settings from the 1.2 file, which the 1.6
# settings include unchanged.
top16_spares = $(top16_dir)/spares

spares-top-1-6: $(top16_spares)/summary.json

$(top16_spares)/summary.json $(top16_spares)/redm_top_spares.csv &: $(top16_results)/6_final.def \
		scripts/spare_plan.py flow/$(top12)/config.mk
	mkdir -p $(top16_spares)
	python3 scripts/spare_plan.py report --def $< \
		$(foreach lef,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
			fakeram7_128x64.lef fakeram7_256x32.lef,--lef $(eco_kit)/lef/$(lef)) --lef $(t15_abstract)/redm_antenna.lef \
		--die-width 470 \
		--settings flow/$(top12)/config.mk --register-pattern '^(SDFH|DFFHQN|DFFASRHQN)' \
		--summary $(top16_spares)/summary.json --list $(top16_spares)/redm_top_spares.csv

clean-top-1-6:
	rm -rf $(top16_dir)

# scan-chain definition of the 1.6 top, and every check of the 1.2 top on the
# 1.6 layout with the 1.5 partition's netlist, parasitics, abstract and chains
top16_scan_definition = build/handoff/$(top16)/redm_top_scan.json

$(top16_scan_definition): $(top16_chains) constraints/redm_top/shift.sdc scripts/scan_definition.py
	python3 scripts/scan_definition.py --design redm_top --chains $(top16_chains) \
		--sdc constraints/redm_top/shift.sdc --out $@

checks-top-1-6: $(a15_scan_definition) $(top16_scan_definition) $(top16_spares)/summary.json
	$(MAKE) -k checks checks_folder=build/checks_1_6 \
		ANTENNA_NETLIST=$(a15_results)/6_final.v ANTENNA_SPEF=$(a15_results)/6_final.spef \
		TOP_NETLIST=$(top16_results)/6_final.v TOP_SPEF=$(top16_results)/6_final.spef \
		TOP_DEF=$(top16_results)/6_final.def PARTITION_LEF=$(t15_abstract)/redm_antenna.lef \
		ANTENNA_SCAN_DEFINITION=$(a15_scan_definition) TOP_SCAN_DEFINITION=$(top16_scan_definition) \
		CHECK_SIGNOFF_CONFIG=signoff/$(top16).common.toml bump_points=$(top16_dir)/reports/bump_points.txt
	$(MAKE) check-core-ready NETLIST=$(top16_results)/6_final.v

# sign-off of the 1.6 top, its drop on the all-macro MBIST workload, and the
# release run
signoff-top-1-6: eco16-sources
	signoff run signoff/$(top16).toml --out build/signoff/top_1_6_full

signoff-top-1-6-mbist: eco16-sources
	signoff run signoff/$(top16)_mbist.toml --only lock,power,ir --out build/signoff/top_1_6_mbist

release-top-1-6: eco16-sources
	signoff run signoff/$(top16).toml --release --out build/signoff/top_1_6_release

# layout picture of the routed 1.6 top with the partitions merged (M1 to M6)
picture-top-1-6: $(top16_results)/6_final.gds
	$(PYTHON_EXE) scripts/gds_picture.py --gds $< --layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
		--png doc/images/redm_top_1_6_routed.png --width 640 --hide-from 70
