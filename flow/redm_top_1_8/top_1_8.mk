# release 1.8: the MBIST status mend on the routed 1.7 top, in metal alone,
# with no spare taken. It builds in build/redm_top_1_8 from the 1.7
# top's final database and the netlist of the 1.8 copy.

.PHONY: spare-eco-top-1-8 route-top-1-8 scan-top-1-8 spares-top-1-8 masks-top-1-8 checks-top-1-8 \
	signoff-top-1-8 signoff-top-1-8-mbist release-top-1-8 picture-top-1-8

top18 = redm_top_1_8
top18_dir = build/$(top18)
top18_results = $(call flow_results,$(top18))
top18_logs = $(call flow_dir,$(top18))/logs
top18_edits = $(top18_dir)/edits
top18_macro_lefs = --macro-lef $(eco_kit)/lef/fakeram7_128x64.lef --macro-lef $(eco_kit)/lef/fakeram7_256x32.lef \
	--macro-lef $(t15_abstract)/redm_antenna.lef

# 1. the change, written by hand: three pins move to nets that the routed top
# already carries, so that no spare is taken. The record keeps the spares that
# release 1.7 took and its layout-only differences (scan stitching), and adds
# the gates that this change leaves without loads.
top18_unloaded = _30114_ _30116_

$(top18_edits)/mbist_status.tcl $(top18_edits)/summary.json &: eco/mbist_status_top_1_8.tcl \
		$(top17_edits)/summary.json $(top17_results)/6_final.gds
	mkdir -p $(top18_edits)
	cp eco/mbist_status_top_1_8.tcl $(top18_edits)/mbist_status.tcl
	python3 -c "import json, sys; old = json.load(open(sys.argv[1])); \
		json.dump({'taken': old['taken'], 'unloaded': old['unloaded'] + sys.argv[3:], \
		'layout_only_differences': old['layout_only_differences']}, open(sys.argv[2], 'w'), indent=1)" \
		$(top17_edits)/summary.json $(top18_edits)/summary.json $(top18_unloaded)

# 2. the edits on a copy of the 1.7 top's final database, and the solver's
# comparison of the edited netlist with the new one before any routing
spare-eco-top-1-8: $(top18_edits)/check.json

$(top18_results)/spare_eco_edit.odb: $(top18_edits)/mbist_status.tcl flow/scripts/spare_eco_edit.tcl \
		$(top17_results)/6_final.sdc flow/$(top18)/config.mk
	mkdir -p $(top18_results)
	rm -f $(top18_results)/*
	cp $(top17_results)/6_final.odb $(top18_results)/eco_start.odb
	cp $(top17_results)/6_final.sdc $(top18_results)/eco_start.sdc
	ECO_START_ODB=eco_start.odb ECO_START_SDC=eco_start.sdc ECO_EDITS=$(abspath $<) \
		ECO_CHANGED_NETS=$(abspath $(top18_results))/changed_nets.txt ECO_OUT_ODB=$(abspath $@) \
		$(call flow,$(top18),run RUN_SCRIPT=$(CURDIR)/flow/scripts/spare_eco_edit.tcl RUN_LOG_NAME_STEM=spare_eco_edit) \
		> /dev/null
	grep -h '^eco:' $(top18_logs)/spare_eco_edit.log

$(top18_edits)/check.json: $(top18_results)/spare_eco_edit.odb $(eco18_netlist) scripts/eco_spares.py
	python3 scripts/eco_spares.py --routed $(top18_results)/spare_eco_edit.v --start $(top17_results)/6_final.v \
		--new $(eco18_netlist) $(top13_libs) $(top18_macro_lefs) --check $(top18_edits)/summary.json --summary $@ \
		| tee $(top18_edits)/check.log

# 3. the changed nets routed alone, every other wire held, and spliced back
$(top18_results)/spare_eco_scratch.def: $(top18_edits)/check.json flow/scripts/spare_eco_route.tcl
	mkdir -p $(call flow_dir,$(top18))/reports
	ECO_EDIT_DEF=$(abspath $(top18_results))/spare_eco_edit.def ECO_CHANGED_NETS=$(abspath $(top18_results))/changed_nets.txt \
		ECO_DRC_REPORT=$(call flow_dir,$(top18))/reports/spare_eco_drc.rpt ECO_ROUTED_DEF=$(abspath $@) \
		$(call flow,$(top18),run RUN_SCRIPT=$(CURDIR)/flow/scripts/spare_eco_route.tcl RUN_LOG_NAME_STEM=spare_eco_route) \
		> /dev/null
	grep -h '^eco:' $(top18_logs)/spare_eco_route.log
	test -s $@

$(top18_results)/spare_eco_route.def: $(top18_results)/spare_eco_scratch.def scripts/def_splice.py
	python3 scripts/def_splice.py --base $(top18_results)/spare_eco_edit.def --routed $< \
		--nets $(top18_results)/changed_nets.txt --out $@

$(top18_results)/6_1_fill.odb: $(top18_results)/spare_eco_route.def flow/scripts/spare_eco_load.tcl
	python3 -c "import json; print('\n'.join(item['name'] for item in json.load(open('$(top18_edits)/summary.json'))['taken']))" \
		> $(top18_results)/taken.txt
	ECO_ROUTE_DEF=$(abspath $<) ECO_TAKEN=$(abspath $(top18_results))/taken.txt ECO_OUT_ODB=$(abspath $@) \
		$(call flow,$(top18),run RUN_SCRIPT=$(CURDIR)/flow/scripts/spare_eco_load.tcl RUN_LOG_NAME_STEM=spare_eco_load) \
		> /dev/null
	cp $(top18_results)/eco_start.sdc $(top18_results)/6_1_fill.sdc
	grep -h '^eco:' $(top18_logs)/spare_eco_load.log

# 4. timing on the view that sign-off times, in every mode at both corners
top18_modes = func shift capture mbist jtag
top18_lefs = $(top17_lefs)

$(top18_results)/spare_eco.spef: $(top18_results)/spare_eco_route.def flow/scripts/extract_parasitics.tcl
	PLATFORM_DIR=$(eco_kit) EXTRACT_LEFS="$(top18_lefs)" EXTRACT_DEF=$< EXTRACT_SPEF=$@ \
		openroad -no_splash -exit flow/scripts/extract_parasitics.tcl > $(top18_logs)/spare_eco_extract.log 2>&1 \
		|| { tail -20 $(top18_logs)/spare_eco_extract.log; exit 1; }

$(top18_dir)/view/%.txt: $(top18_results)/spare_eco.spef flow/scripts/spare_eco_view.tcl \
		$(wildcard constraints/redm_top/*.sdc)
	mkdir -p $(@D)
	ECO_VIEW_MODE=$* SLOW_LIB_FILES="$(call top16_view_libs,slow)" FAST_LIB_FILES="$(call top16_view_libs,fast)" \
		EXTRACT_LEFS="$(top18_lefs)" EXTRACT_DEF=$(top18_results)/spare_eco_route.def EXTRACT_SPEF=$< ECO_VIEW=$@ \
		openroad -no_splash -exit flow/scripts/spare_eco_view.tcl > $(@D)/$*.log 2>&1 \
		|| { tail -20 $(@D)/$*.log; exit 1; }
	sed 's/^/$* /' $@

$(top18_dir)/view/summary.txt: $(foreach mode,$(top18_modes),$(top18_dir)/view/$(mode).txt)
	for mode in $(top18_modes); do sed "s/^/$$mode /" $(top18_dir)/view/$$mode.txt; done > $@
	awk '$$4 < 0 {bad = 1; print "negative slack: " $$0} END {exit bad}' $@

# 5. the flow's final report and the GDS with the partitions merged
$(top18_results)/6_final.gds $(top18_results)/6_final.def &: $(top18_results)/6_1_fill.odb \
		$(top18_dir)/view/summary.txt $(a15_results)/6_final.gds flow/scripts/top_supply_rc.tcl
	rm -f $(top18_results)/6_final.*
	$(call flow,$(top18),do-6_report do-gds) > $(top18_logs)/6_final.make.log
	test -s $(top18_results)/6_final.gds

$(top18_results)/6_final.sdc: $(top18_results)/6_final.gds
	cp $(top18_results)/6_1_fill.sdc $@

# The 1.8 source copy is made here, so that the sign-off runs that follow
# side by side find it made.
route-top-1-8: $(top18_results)/6_final.gds $(top18_results)/6_final.sdc scan-top-1-8 spares-top-1-8 masks-top-1-8 \
	eco18-sources

# scan chains of the changed top, which must equal the 1.7 top's
top18_chains = $(top18_dir)/redm_top.scan

scan-top-1-8: $(top18_chains)

$(top18_chains): $(top18_results)/6_final.gds $(a15_chains) flow/scripts/top_scan_trace.tcl
	SCAN_DATABASE=$(top18_results)/6_final.odb SCAN_PARTITION_FILE=$(a15_chains) SCAN_FILE=$@ \
		$(call odb_script,flow/scripts/top_scan_trace.tcl,$@.log)
	tail -1 $@.log
	cmp $@ $(top17_chains)

# the spares after the change: the taken ones against their records, the
# free ones on their ties, and what stays in reach of each register
top18_spares = $(top18_dir)/spares

spares-top-1-8: $(top18_spares)/summary.json

$(top18_spares)/summary.json $(top18_spares)/redm_top_spares.csv &: $(top18_results)/6_final.def \
		$(top18_edits)/summary.json scripts/spare_plan.py flow/$(top12)/config.mk
	mkdir -p $(top18_spares)
	python3 scripts/spare_plan.py report --def $< \
		$(foreach lef,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
			fakeram7_128x64.lef fakeram7_256x32.lef,--lef $(eco_kit)/lef/$(lef)) --lef $(t15_abstract)/redm_antenna.lef \
		--die-width 470 --settings flow/$(top12)/config.mk --register-pattern '^(SDFH|DFFHQN|DFFASRHQN)' \
		--taken $(top18_edits)/summary.json \
		--summary $(top18_spares)/summary.json --list $(top18_spares)/redm_top_spares.csv

# the masks that the change makes again, against the 1.7 top's GDS. The
# fail bits' load enable, whose wiring reached M7, is routed again whole on
# M2 to M5, so V5 to M7 change as well.
top18_masks = $(top18_dir)/masks
top18_unchanged_masks = $(filter-out V5 M6 V6 M7,$(top13_unchanged_masks))

masks-top-1-8: $(top18_masks)/mask_diff.json

$(top18_masks)/mask_diff.json: $(top18_results)/6_final.gds $(top17_results)/6_final.gds scripts/gds_mask_diff.py
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/gds_mask_diff.py --old $(top17_results)/6_final.gds --new $< \
		--layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp --json $@ --text $(top18_masks)/mask_diff.txt \
		--threads 4 --expect-unchanged $(top18_unchanged_masks)
	cat $(top18_masks)/mask_diff.txt

# scan-chain definition and every check of the top on the 1.8 layout
top18_scan_definition = build/handoff/$(top18)/redm_top_scan.json

$(top18_scan_definition): $(top18_chains) constraints/redm_top/shift.sdc scripts/scan_definition.py
	python3 scripts/scan_definition.py --design redm_top --chains $(top18_chains) \
		--sdc constraints/redm_top/shift.sdc --out $@

checks-top-1-8: $(a15_scan_definition) $(top18_scan_definition) $(top18_spares)/summary.json
	$(MAKE) -k checks checks_folder=build/checks_1_8 \
		ANTENNA_NETLIST=$(a15_results)/6_final.v ANTENNA_SPEF=$(a15_results)/6_final.spef \
		TOP_NETLIST=$(top18_results)/6_final.v TOP_SPEF=$(top18_results)/6_final.spef \
		TOP_DEF=$(top18_results)/6_final.def PARTITION_LEF=$(t15_abstract)/redm_antenna.lef \
		ANTENNA_SCAN_DEFINITION=$(a15_scan_definition) TOP_SCAN_DEFINITION=$(top18_scan_definition) \
		CHECK_SIGNOFF_CONFIG=signoff/$(top18).common.toml bump_points=$(top16_dir)/reports/bump_points.txt
	$(MAKE) check-core-ready NETLIST=$(top18_results)/6_final.v

# sign-off of the 1.8 top, its drop on the all-macro MBIST workload, and the
# release run
signoff-top-1-8: eco18-sources
	signoff run signoff/$(top18).toml --out build/signoff/top_1_8_full

signoff-top-1-8-mbist: eco18-sources
	signoff run signoff/$(top18)_mbist.toml --only lock,power,ir --out build/signoff/top_1_8_mbist

release-top-1-8: eco18-sources
	signoff run signoff/$(top18).toml --release --out build/signoff/top_1_8_release

# placement picture with the spare clusters and the spares taken
picture-top-1-8: $(top18_results)/6_final.def $(top18_edits)/summary.json
	$(PYTHON_EXE) scripts/spare_picture.py --def $< \
		$(foreach lef,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
			fakeram7_128x64.lef fakeram7_256x32.lef,--lef $(eco_kit)/lef/$(lef)) --lef $(t15_abstract)/redm_antenna.lef \
		--partition redm_antenna --taken $(top18_edits)/summary.json --png doc/images/redm_top_1_8_spares.png
