# release 1.2: the next base of the top, the 1.1 function laid out afresh with
# spare cells. It builds in build/redm_top_1_2 from the netlist of the patched
# sources (the synthesis of the ECO of release 1.1) and the partition's
# views of the 1.0 top; the 1.0 and 1.1 rules are untouched.

.PHONY: place-top-1-2 cts-top-1-2 groute-top-1-2 route-top-1-2 scan-top-1-2 spares-top-1-2 \
	signoff-top-1-2 signoff-top-1-2-mbist checks-top-1-2 release-top-1-2 clean-top-1-2

top12 = redm_top_1_2
top12_dir = build/$(top12)
top12_results = $(call flow_results,$(top12))
top12_logs = $(call flow_dir,$(top12))/logs

# The flow is told that its netlist and constraints are old, so it would keep
# stages made from an earlier netlist. Those are removed first.
$(top12_results)/1_2_yosys.v: $(eco_netlist)
	mkdir -p $(@D)
	cp $< $@

# The flow's constraints are the 1.0 top's with a tighter bound on the core
# reset into the partitions, which flat timing found the views to hide.
top12_sdc = constraints/redm_top_1_2/flow.sdc

$(top12_results)/1_2_yosys.sdc: $(top12_sdc) $(top_sdc)
	mkdir -p $(@D)
	cp $< $@

place-top-1-2: $(top12_results)/3_3_place_gp.odb $(top12_results)/3_3_place_gp.def

$(top12_results)/3_3_place_gp.odb: $(top12_results)/1_2_yosys.v $(top12_results)/1_2_yosys.sdc \
		$(top_abstract_views) flow/redm_top/config.mk flow/$(top12)/config.mk $(top_place_scripts) \
		$(wildcard constraints/redm_top/*.sdc)
	rm -f $(addprefix $(top12_results)/,1_synth.* 2_* 3_*)
	$(call flow,$(top12),$@)

$(top12_results)/%.def: $(top12_results)/%.odb
	$(call stage_def,$<,$@)

# spare cells, port buffers and scan chains ahead of the placement repair
cts-top-1-2: $(top12_results)/4_cts.odb
groute-top-1-2: $(top12_results)/5_1_grt.odb

$(top12_results)/3_place.odb: $(top12_results)/3_3_place_gp.odb flow/scripts/top_spare_cells.tcl \
		scripts/spare_plan.py flow/scripts/top_port_buffers.tcl flow/scripts/top_scan_chains.tcl
	rm -f $(addprefix $(top12_results)/,3_4_* 3_5_* 3_place.* 4_* 5_* 6_*)
	$(call flow,$(top12),$@ $(top12_results)/3_place.sdc)
	grep -h '^spare' $(top12_logs)/3_4_place_resized.log

$(top12_results)/4_cts.odb: $(top12_results)/3_place.odb $(top_partition_clock) \
		flow/scripts/top_clock_trunk.tcl flow/scripts/top_clock_repair.tcl $(top12_sdc) $(wildcard constraints/redm_top/*.sdc)
	rm -f $(addprefix $(top12_results)/,4_* 5_* 6_*)
	$(call flow,$(top12),$@)

$(top12_results)/5_1_grt.odb: $(top12_results)/4_cts.odb
	rm -f $(addprefix $(top12_results)/,5_* 6_*)
	$(call flow,$(top12),$@)

$(top12_results)/5_route.odb: $(top12_results)/5_1_grt.odb
	rm -f $(addprefix $(top12_results)/,5_2_* 5_3_* 5_route.* 6_* route_*)
	$(call flow,$(top12),$@ $(top12_results)/5_route.sdc)

# Hold repair after routing: the routed layout is extracted as sign-off
# extracts it, timed by the open timer in the functional mode at both corners,
# and repaired where hold reads under the margin of the settings. The repaired
# layout is extracted and timed again for the record, then the flow's final
# report and the GDS with the partitions merged.
top12_lefs = $(eco_lefs)

$(top12_results)/route_start.spef: $(top12_results)/5_route.def flow/scripts/extract_parasitics.tcl
	PLATFORM_DIR=$(eco_kit) EXTRACT_LEFS="$(top12_lefs)" EXTRACT_DEF=$< EXTRACT_SPEF=$@ \
		openroad -no_splash -exit flow/scripts/extract_parasitics.tcl > $(top12_logs)/route_start_extract.log 2>&1 \
		|| { tail -20 $(top12_logs)/route_start_extract.log; exit 1; }

$(top12_results)/route_start_view.txt: $(top12_results)/route_start.spef flow/scripts/eco_view.tcl \
		$(wildcard constraints/redm_top/*.sdc)
	SLOW_LIB_FILES="$(call eco_view_libs,slow)" FAST_LIB_FILES="$(call eco_view_libs,fast)" \
		EXTRACT_LEFS="$(top12_lefs)" EXTRACT_DEF=$(top12_results)/5_route.def EXTRACT_SPEF=$< ECO_VIEW=$@ \
		openroad -no_splash -exit flow/scripts/eco_view.tcl > $(top12_logs)/route_start_view.log 2>&1 \
		|| { tail -20 $(top12_logs)/route_start_view.log; exit 1; }
	cat $@

$(top12_results)/6_1_fill.odb: $(top12_results)/5_route.odb $(top12_results)/route_start_view.txt \
		flow/scripts/route_hold_repair.tcl
	rm -f $(top12_results)/6_*
	HOLD_IN_ODB=5_route.odb HOLD_SPEF=$(top12_results)/route_start.spef \
		HOLD_VIEW=$(top12_results)/route_start_view.txt HOLD_PROJECT=$(CURDIR) HOLD_OUT_ODB=$@ \
		$(call flow,$(top12),run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_hold_repair.tcl \
		RUN_LOG_NAME_STEM=6_0_route_hold) > /dev/null
	cp $(top12_results)/5_route.sdc $(top12_results)/6_1_fill.sdc
	grep -h '^route hold' $(top12_logs)/6_0_route_hold.log

$(top12_results)/route_hold.spef: $(top12_results)/6_1_fill.def flow/scripts/extract_parasitics.tcl
	PLATFORM_DIR=$(eco_kit) EXTRACT_LEFS="$(top12_lefs)" EXTRACT_DEF=$< EXTRACT_SPEF=$@ \
		openroad -no_splash -exit flow/scripts/extract_parasitics.tcl > $(top12_logs)/route_hold_extract.log 2>&1 \
		|| { tail -20 $(top12_logs)/route_hold_extract.log; exit 1; }

$(top12_results)/route_hold_view.txt: $(top12_results)/route_hold.spef flow/scripts/eco_view.tcl \
		$(wildcard constraints/redm_top/*.sdc)
	SLOW_LIB_FILES="$(call eco_view_libs,slow)" FAST_LIB_FILES="$(call eco_view_libs,fast)" \
		EXTRACT_LEFS="$(top12_lefs)" EXTRACT_DEF=$(top12_results)/6_1_fill.def EXTRACT_SPEF=$< ECO_VIEW=$@ \
		openroad -no_splash -exit flow/scripts/eco_view.tcl > $(top12_logs)/route_hold_view.log 2>&1 \
		|| { tail -20 $(top12_logs)/route_hold_view.log; exit 1; }
	cat $@

# The partition is routed first, in a make of its own, so that the top's
# views of it come from its final database.
route-top-1-2:
	$(MAKE) route-antenna
	$(MAKE) route-top-1-2-layout

.PHONY: route-top-1-2-layout
route-top-1-2-layout: $(top12_results)/6_final.gds $(top12_results)/6_final.sdc \
	$(top12_results)/route_hold_view.txt scan-top-1-2 spares-top-1-2

$(top12_results)/6_final.gds $(top12_results)/6_final.def &: $(top12_results)/6_1_fill.odb \
		$(antenna_results)/6_final.gds flow/scripts/top_supply_rc.tcl
	rm -f $(top12_results)/6_final.*
	$(call flow,$(top12),do-6_report do-gds) > $(top12_logs)/6_final.make.log
	test -s $(top12_results)/6_final.gds

# the constraints of the final database, as the flow's final stage copies them
$(top12_results)/6_final.sdc: $(top12_results)/6_final.gds
	cp $(top12_results)/6_1_fill.sdc $@

# scan chains of the routed top, through the partitions' own chains
top12_chains = $(top12_dir)/redm_top.scan

scan-top-1-2: $(top12_chains)

$(top12_chains): $(top12_results)/6_final.gds $(antenna_chains) flow/scripts/top_scan_trace.tcl
	SCAN_DATABASE=$(top12_results)/6_final.odb SCAN_PARTITION_FILE=$(antenna_chains) SCAN_FILE=$@ \
		$(call odb_script,flow/scripts/top_scan_trace.tcl,$@.log)
	tail -1 $@.log

# the spare cells as placed: counts, worst distance, utilization, and the list
top12_spares = $(top12_dir)/spares

spares-top-1-2: $(top12_spares)/summary.json

$(top12_spares)/summary.json $(top12_spares)/redm_top_spares.csv &: $(top12_results)/6_final.def \
		scripts/spare_plan.py flow/$(top12)/config.mk
	mkdir -p $(top12_spares)
	python3 scripts/spare_plan.py report --def $< \
		$(foreach lef,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
			fakeram7_128x64.lef fakeram7_256x32.lef,--lef $(eco_kit)/lef/$(lef)) --lef $(top_abstract)/redm_antenna.lef \
		--die-width 470 \
		--settings flow/$(top12)/config.mk --register-pattern '^(SDFH|DFFHQN|DFFASRHQN)' \
		--summary $(top12_spares)/summary.json --list $(top12_spares)/redm_top_spares.csv

clean-top-1-2:
	rm -rf $(top12_dir)

# scan-chain definition of the 1.2 top, and the project's checks on its final
# layout, in a folder of their own
top12_scan_definition = build/handoff/redm_top_1_2/redm_top_scan.json

$(top12_scan_definition): $(top12_chains) constraints/redm_top/shift.sdc scripts/scan_definition.py
	python3 scripts/scan_definition.py --design redm_top --chains $(top12_chains) \
		--sdc constraints/redm_top/shift.sdc --out $@

checks-top-1-2: $(top12_scan_definition) $(top12_spares)/summary.json
	$(MAKE) -k checks checks_folder=build/checks_1_2 TOP_NETLIST=$(top12_results)/6_final.v \
		TOP_SPEF=$(top12_results)/6_final.spef TOP_DEF=$(top12_results)/6_final.def \
		TOP_SCAN_DEFINITION=$(top12_scan_definition) bump_points=$(top12_dir)/reports/bump_points.txt

# sign-off of the 1.2 top, its drop on the all-macro MBIST workload, and the
# release run
signoff-top-1-2: eco-sources
	signoff run signoff/redm_top_1_2.toml --out build/signoff/top_1_2_full

signoff-top-1-2-mbist:
	signoff run signoff/redm_top_1_2_mbist.toml --only lock,power,ir --out build/signoff/top_1_2_mbist

release-top-1-2: eco-sources
	signoff run signoff/redm_top_1_2.toml --release --out build/signoff/top_1_2_release

# The earlier releases rebuilt: the partition's, the 1.0 top's and the 1.2
# top's DEF files against their recorded checksums, and the ECO against the
# figures of its release record (its checksum comes from the clean run of release 1.1,
# whose build was kept). The wire length is sign-off's measure, and the same
# run's extraction serves the 1.1 views of make handoff.
.PHONY: check-rebuilt
check-rebuilt:
	python3 scripts/check_rebuilt.py --name redm_antenna --def $(antenna_results)/6_final.def \
		--md5 5d52b3b5c7f0b28578c7955fa08ab9bd
	python3 scripts/check_rebuilt.py --name redm_top-1.0 --def $(top_results)/6_final.def \
		--md5 b319639c0ad977d8be2fe4437df6e6d8
	signoff run signoff/redm_top_eco.toml --only routing,parasitics --out build/signoff/eco_rebuilt
	python3 scripts/check_rebuilt.py --name redm_top-eco --def $(eco_results)/6_final.def \
		--md5 208574820cae51994cb0281c6ea3c708 --summary $(dir $(eco_edits))summary.json \
		--added 46 --removed 21 --instances 24556 \
		--report build/signoff/eco_rebuilt/report.json --wire-um 360062
	python3 scripts/check_rebuilt.py --name redm_top-1.2 --def $(top12_results)/6_final.def \
		--md5 587e04977572d39e57ea2f33b78371bc

# layout picture of the routed 1.2 top with the partitions merged (M1 to M6)
.PHONY: picture-top-1-2
picture-top-1-2: $(top12_results)/6_final.gds
	$(PYTHON_EXE) scripts/gds_picture.py --gds $< --layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
		--png doc/images/redm_top_1_2_routed.png --width 640 --hide-from 70
