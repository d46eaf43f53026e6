# release 1.8: the MBIST status mend on the grade's routed 1.7 top, in metal
# alone. It builds in build/redm_top_1100_1_8 from that top's final database
# and the netlist of the grade's 1.8 copy.

.PHONY: spare-eco-top-1100-1-8 route-top-1100-1-8 scan-top-1100-1-8 spares-top-1100-1-8 masks-top-1100-1-8 \
	checks-top-1100-1-8 picture-top-1100-1-8 picture-top-1100-1-8-spares

g18t = redm_top_1100_1_8
g18t_dir = build/$(g18t)
g18t_results = $(call flow_results,$(g18t))
g18t_logs = $(call flow_dir,$(g18t))/logs
g18t_edits = $(g18t_dir)/edits
g18t_macro_lefs = --macro-lef $(eco_kit)/lef/fakeram7_128x64.lef --macro-lef $(eco_kit)/lef/fakeram7_256x32.lef \
	--macro-lef $(g11t_abstract)/redm_antenna.lef

# 1. the change, written by hand: five pins move to nets that the routed top
# already carries, so that no spare is taken. The record keeps the spares that
# release 1.7 took and its layout-only differences (scan stitching), and adds
# the gates that this change leaves without loads.
g18t_unloaded = _30919_

$(g18t_edits)/mbist_status.tcl $(g18t_edits)/summary.json &: eco/mbist_status_top_1100_1_8.tcl \
		$(g17t_edits)/summary.json $(g17t_results)/6_final.gds
	mkdir -p $(g18t_edits)
	cp eco/mbist_status_top_1100_1_8.tcl $(g18t_edits)/mbist_status.tcl
	python3 -c "import json, sys; old = json.load(open(sys.argv[1])); \
		json.dump({'taken': old['taken'], 'unloaded': old['unloaded'] + sys.argv[3:], \
		'layout_only_differences': old['layout_only_differences']}, open(sys.argv[2], 'w'), indent=1)" \
		$(g17t_edits)/summary.json $(g18t_edits)/summary.json $(g18t_unloaded)

# 2. the edits on a copy of the grade's 1.7 top's final database, and the solver's
# comparison of the edited netlist with the new one before any routing
spare-eco-top-1100-1-8: $(g18t_edits)/check.json

$(g18t_results)/spare_eco_edit.odb: $(g18t_edits)/mbist_status.tcl flow/scripts/spare_eco_edit.tcl \
		$(g17t_results)/6_final.sdc flow/$(g18t)/config.mk
	mkdir -p $(g18t_results)
	rm -f $(g18t_results)/*
	cp $(g17t_results)/6_final.odb $(g18t_results)/eco_start.odb
	cp $(g17t_results)/6_final.sdc $(g18t_results)/eco_start.sdc
	ECO_START_ODB=eco_start.odb ECO_START_SDC=eco_start.sdc ECO_EDITS=$(abspath $<) \
		ECO_CHANGED_NETS=$(abspath $(g18t_results))/changed_nets.txt ECO_OUT_ODB=$(abspath $@) \
		$(call flow,$(g18t),run RUN_SCRIPT=$(CURDIR)/flow/scripts/spare_eco_edit.tcl RUN_LOG_NAME_STEM=spare_eco_edit) \
		> /dev/null
	grep -h '^eco:' $(g18t_logs)/spare_eco_edit.log

$(g18t_edits)/check.json: $(g18t_results)/spare_eco_edit.odb $(g18t_netlist) scripts/eco_spares.py
	python3 scripts/eco_spares.py --routed $(g18t_results)/spare_eco_edit.v --start $(g17t_results)/6_final.v \
		--new $(g18t_netlist) $(top13_libs) $(g18t_macro_lefs) --check $(g18t_edits)/summary.json --summary $@ \
		| tee $(g18t_edits)/check.log

# 3. the changed nets routed alone, every other wire held, and spliced back;
# a routing violation that further calls leave stops the change
$(g18t_results)/spare_eco_scratch.def: $(g18t_edits)/check.json flow/scripts_1100/spare_eco_route.tcl
	mkdir -p $(call flow_dir,$(g18t))/reports
	ECO_EDIT_DEF=$(abspath $(g18t_results))/spare_eco_edit.def ECO_CHANGED_NETS=$(abspath $(g18t_results))/changed_nets.txt \
		ECO_DRC_REPORT=$(call flow_dir,$(g18t))/reports/spare_eco_drc.rpt ECO_ROUTED_DEF=$(abspath $@) \
		$(call flow,$(g18t),run RUN_SCRIPT=$(CURDIR)/flow/scripts_1100/spare_eco_route.tcl RUN_LOG_NAME_STEM=spare_eco_route) \
		> /dev/null
	grep -h '^eco:' $(g18t_logs)/spare_eco_route.log
	test -s $@

$(g18t_results)/spare_eco_route.def: $(g18t_results)/spare_eco_scratch.def scripts/def_splice.py
	python3 scripts/def_splice.py --base $(g18t_results)/spare_eco_edit.def --routed $< \
		--nets $(g18t_results)/changed_nets.txt --out $@

$(g18t_results)/6_1_fill.odb: $(g18t_results)/spare_eco_route.def flow/scripts/spare_eco_load.tcl
	python3 -c "import json; print('\n'.join(item['name'] for item in json.load(open('$(g18t_edits)/summary.json'))['taken']))" \
		> $(g18t_results)/taken.txt
	ECO_ROUTE_DEF=$(abspath $<) ECO_TAKEN=$(abspath $(g18t_results))/taken.txt ECO_OUT_ODB=$(abspath $@) \
		$(call flow,$(g18t),run RUN_SCRIPT=$(CURDIR)/flow/scripts/spare_eco_load.tcl RUN_LOG_NAME_STEM=spare_eco_load) \
		> /dev/null
	cp $(g18t_results)/eco_start.sdc $(g18t_results)/6_1_fill.sdc
	grep -h '^eco:' $(g18t_logs)/spare_eco_load.log

# 4. timing on the view that sign-off times, in every mode at both corners,
# with the grade's constraints
g18t_modes = func shift capture mbist jtag

$(g18t_results)/spare_eco.spef: $(g18t_results)/spare_eco_route.def flow/scripts/extract_parasitics.tcl
	PLATFORM_DIR=$(eco_kit) EXTRACT_LEFS="$(g11t_lefs)" EXTRACT_DEF=$< EXTRACT_SPEF=$@ \
		openroad -no_splash -exit flow/scripts/extract_parasitics.tcl > $(g18t_logs)/spare_eco_extract.log 2>&1 \
		|| { tail -20 $(g18t_logs)/spare_eco_extract.log; exit 1; }

$(g18t_dir)/view/%.txt: $(g18t_results)/spare_eco.spef flow/scripts_1100/spare_eco_view.tcl $(g11t_sdcs)
	mkdir -p $(@D)
	ECO_VIEW_MODE=$* SLOW_LIB_FILES="$(call g11t_view_libs,slow)" FAST_LIB_FILES="$(call g11t_view_libs,fast)" \
		EXTRACT_LEFS="$(g11t_lefs)" EXTRACT_DEF=$(g18t_results)/spare_eco_route.def EXTRACT_SPEF=$< ECO_VIEW=$@ \
		openroad -no_splash -exit flow/scripts_1100/spare_eco_view.tcl > $(@D)/$*.log 2>&1 \
		|| { tail -20 $(@D)/$*.log; exit 1; }
	sed 's/^/$* /' $@

$(g18t_dir)/view/summary.txt: $(foreach mode,$(g18t_modes),$(g18t_dir)/view/$(mode).txt)
	for mode in $(g18t_modes); do sed "s/^/$$mode /" $(g18t_dir)/view/$$mode.txt; done > $@
	awk '$$4 < 0 {bad = 1; print "negative slack: " $$0} END {exit bad}' $@

# 5. the flow's final report and the GDS with the partitions merged
$(g18t_results)/6_final.gds $(g18t_results)/6_final.def &: $(g18t_results)/6_1_fill.odb \
		$(g18t_dir)/view/summary.txt $(g11a_results)/6_final.gds flow/scripts/top_supply_rc.tcl
	rm -f $(g18t_results)/6_final.*
	$(call flow,$(g18t),do-6_report do-gds) > $(g18t_logs)/6_final.make.log
	test -s $(g18t_results)/6_final.gds

$(g18t_results)/6_final.sdc: $(g18t_results)/6_final.gds
	cp $(g18t_results)/6_1_fill.sdc $@

# The grade's 1.8 copy is made here, so that the sign-off runs that follow
# side by side find it made.
route-top-1100-1-8: $(g18t_results)/6_final.gds $(g18t_results)/6_final.sdc scan-top-1100-1-8 \
	spares-top-1100-1-8 masks-top-1100-1-8 grade18-sources

# scan chains of the changed top, which must equal the grade's 1.7 top's
g18t_chains = $(g18t_dir)/redm_top.scan

scan-top-1100-1-8: $(g18t_chains)

$(g18t_chains): $(g18t_results)/6_final.gds $(g11a_chains) flow/scripts/top_scan_trace.tcl
	SCAN_DATABASE=$(g18t_results)/6_final.odb SCAN_PARTITION_FILE=$(g11a_chains) SCAN_FILE=$@ \
		$(call odb_script,flow/scripts/top_scan_trace.tcl,$@.log)
	tail -1 $@.log
	cmp $@ $(g17t_chains)

# the spares after the change
g18t_spares = $(g18t_dir)/spares

spares-top-1100-1-8: $(g18t_spares)/summary.json

$(g18t_spares)/summary.json $(g18t_spares)/redm_top_spares.csv &: $(g18t_results)/6_final.def \
		$(g18t_edits)/summary.json scripts/spare_plan.py flow/$(g11t)/config.mk
	mkdir -p $(g18t_spares)
	python3 scripts/spare_plan.py report --def $< \
		$(foreach lef,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
			fakeram7_128x64.lef fakeram7_256x32.lef,--lef $(eco_kit)/lef/$(lef)) --lef $(g11t_abstract)/redm_antenna.lef \
		--die-width 470 --settings flow/$(g11t)/config.mk --register-pattern '^(SDFH|DFFHQN|DFFASRHQN)' \
		--taken $(g18t_edits)/summary.json \
		--summary $(g18t_spares)/summary.json --list $(g18t_spares)/redm_top_spares.csv

# the masks that the change makes again, against the grade's 1.7 top's GDS.
# The NAND of done and the joint done and the core reset's buffer net, whose
# wiring reached M7, are routed again whole on M2 to M5, so V5 to M7 change
# as well.
g18t_masks = $(g18t_dir)/masks
g18t_unchanged_masks = $(filter-out V5 M6 V6 M7,$(top13_unchanged_masks))

masks-top-1100-1-8: $(g18t_masks)/mask_diff.json

$(g18t_masks)/mask_diff.json: $(g18t_results)/6_final.gds $(g17t_results)/6_final.gds scripts/gds_mask_diff.py
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/gds_mask_diff.py --old $(g17t_results)/6_final.gds --new $< \
		--layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp --json $@ --text $(g18t_masks)/mask_diff.txt \
		--threads 4 --expect-unchanged $(g18t_unchanged_masks)
	cat $(g18t_masks)/mask_diff.txt

# every check of the grade's top on the changed layout; its chains equal the
# grade top's, whose scan-chain definition stands
checks-top-1100-1-8: $(grade_antenna_scan_definition) $(grade_top_scan_definition) $(g18t_spares)/summary.json \
		$(g18t_chains)
	$(MAKE) -k checks checks_folder=build/checks_1100_1_8 \
		ANTENNA_NETLIST=$(grade_antenna_results)/6_final.v ANTENNA_SPEF=$(grade_antenna_results)/6_final.spef \
		TOP_NETLIST=$(g18t_results)/6_final.v TOP_SPEF=$(g18t_results)/6_final.spef \
		TOP_DEF=$(g18t_results)/6_final.def PARTITION_LEF=$(g11t_abstract)/redm_antenna.lef \
		ANTENNA_SCAN_DEFINITION=$(grade_antenna_scan_definition) TOP_SCAN_DEFINITION=$(grade_top_scan_definition) \
		bump_points=$(g11t_dir)/reports/bump_points.txt \
		CHECK_CONSTRAINTS=constraints/redm_top_1100 CHECK_FLOW_CONFIG=flow/redm_top_1100/config.mk \
		CHECK_SIGNOFF_CONFIG=signoff/redm_top_1100.common.toml CHECK_CLOCK_PERIOD=0.909
	$(MAKE) check-core-ready NETLIST=$(g18t_results)/6_final.v

# layout picture of the changed top with the partitions merged (M1 to M6),
# and the placement picture with the spare clusters and the spares taken
picture-top-1100-1-8: $(g18t_results)/6_final.gds
	$(PYTHON_EXE) scripts/gds_picture.py --gds $< --layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
		--png doc/images/redm_top_1100_1_8_routed.png --width 640 --hide-from 70

picture-top-1100-1-8-spares: $(g18t_results)/6_final.def $(g18t_edits)/summary.json
	$(PYTHON_EXE) scripts/spare_picture.py --def $< \
		$(foreach lef,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
			fakeram7_128x64.lef fakeram7_256x32.lef,--lef $(eco_kit)/lef/$(lef)) --lef $(g11t_abstract)/redm_antenna.lef \
		--partition redm_antenna --taken $(g18t_edits)/summary.json --png doc/images/redm_top_1100_1_8_spares.png
