# release 1.7: the core handshake's mend on the routed 1.6 top, through its
# spare cells, in metal alone. It builds in build/redm_top_1_7 from the 1.6
# top's final database and the netlist of the 1.7 copy.

.PHONY: spare-eco-top-1-7 route-top-1-7 scan-top-1-7 spares-top-1-7 masks-top-1-7 checks-top-1-7 \
	signoff-top-1-7 signoff-top-1-7-mbist release-top-1-7 picture-top-1-7

top17 = redm_top_1_7
top17_dir = build/$(top17)
top17_results = $(call flow_results,$(top17))
top17_logs = $(call flow_dir,$(top17))/logs
top17_edits = $(top17_dir)/edits
top17_macro_lefs = --macro-lef $(eco_kit)/lef/fakeram7_128x64.lef --macro-lef $(eco_kit)/lef/fakeram7_256x32.lef \
	--macro-lef $(t15_abstract)/redm_antenna.lef

# 1. the changed cone, mapped onto the spares in reach of its register
$(top17_edits)/core_state.tcl $(top17_edits)/summary.json &: $(eco17_netlist) $(eco16_netlist) \
		$(top16_results)/6_final.gds scripts/eco_spares.py scripts/eco_diff.py scripts/netlist.py
	mkdir -p $(top17_edits)
	python3 scripts/eco_spares.py --routed $(top16_results)/6_final.v --start $(eco16_netlist) --new $(eco17_netlist) \
		$(top13_libs) $(top17_macro_lefs) --def $(top16_results)/6_final.def \
		--cell-lef $(eco_kit)/lef/asap7sc7p5t_28_L_1x_220121a.lef --cell-lef $(eco_kit)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
		--tcl $(top17_edits)/core_state.tcl --summary $(top17_edits)/summary.json | tee $(top17_edits)/eco_spares.log

# 2. the edits on a copy of the 1.6 top's final database, and the solver's
# comparison of the edited netlist with the new one before any routing
spare-eco-top-1-7: $(top17_edits)/check.json

$(top17_results)/spare_eco_edit.odb: $(top17_edits)/core_state.tcl flow/scripts/spare_eco_edit.tcl \
		$(top16_results)/6_final.sdc flow/$(top17)/config.mk
	mkdir -p $(top17_results)
	rm -f $(top17_results)/*
	cp $(top16_results)/6_final.odb $(top17_results)/eco_start.odb
	cp $(top16_results)/6_final.sdc $(top17_results)/eco_start.sdc
	ECO_START_ODB=eco_start.odb ECO_START_SDC=eco_start.sdc ECO_EDITS=$(abspath $<) \
		ECO_CHANGED_NETS=$(abspath $(top17_results))/changed_nets.txt ECO_OUT_ODB=$(abspath $@) \
		$(call flow,$(top17),run RUN_SCRIPT=$(CURDIR)/flow/scripts/spare_eco_edit.tcl RUN_LOG_NAME_STEM=spare_eco_edit) \
		> /dev/null
	grep -h '^eco:' $(top17_logs)/spare_eco_edit.log

$(top17_edits)/check.json: $(top17_results)/spare_eco_edit.odb scripts/eco_spares.py
	python3 scripts/eco_spares.py --routed $(top17_results)/spare_eco_edit.v --start $(top16_results)/6_final.v \
		--new $(eco17_netlist) $(top13_libs) $(top17_macro_lefs) --check $(top17_edits)/summary.json --summary $@ \
		| tee $(top17_edits)/check.log

# 3. the changed nets routed alone, every other wire held, and spliced back
$(top17_results)/spare_eco_scratch.def: $(top17_edits)/check.json flow/scripts/spare_eco_route.tcl
	mkdir -p $(call flow_dir,$(top17))/reports
	ECO_EDIT_DEF=$(abspath $(top17_results))/spare_eco_edit.def ECO_CHANGED_NETS=$(abspath $(top17_results))/changed_nets.txt \
		ECO_DRC_REPORT=$(call flow_dir,$(top17))/reports/spare_eco_drc.rpt ECO_ROUTED_DEF=$(abspath $@) \
		$(call flow,$(top17),run RUN_SCRIPT=$(CURDIR)/flow/scripts/spare_eco_route.tcl RUN_LOG_NAME_STEM=spare_eco_route) \
		> /dev/null
	grep -h '^eco:' $(top17_logs)/spare_eco_route.log
	test -s $@

$(top17_results)/spare_eco_route.def: $(top17_results)/spare_eco_scratch.def scripts/def_splice.py
	python3 scripts/def_splice.py --base $(top17_results)/spare_eco_edit.def --routed $< \
		--nets $(top17_results)/changed_nets.txt --out $@

$(top17_results)/6_1_fill.odb: $(top17_results)/spare_eco_route.def flow/scripts/spare_eco_load.tcl
	python3 -c "import json; print('\n'.join(item['name'] for item in json.load(open('$(top17_edits)/summary.json'))['taken']))" \
		> $(top17_results)/taken.txt
	ECO_ROUTE_DEF=$(abspath $<) ECO_TAKEN=$(abspath $(top17_results))/taken.txt ECO_OUT_ODB=$(abspath $@) \
		$(call flow,$(top17),run RUN_SCRIPT=$(CURDIR)/flow/scripts/spare_eco_load.tcl RUN_LOG_NAME_STEM=spare_eco_load) \
		> /dev/null
	cp $(top17_results)/eco_start.sdc $(top17_results)/6_1_fill.sdc
	grep -h '^eco:' $(top17_logs)/spare_eco_load.log

# 4. timing on the view that sign-off times, in every mode at both corners
top17_modes = func shift capture mbist jtag
top17_lefs = $(top16_lefs)

$(top17_results)/spare_eco.spef: $(top17_results)/spare_eco_route.def flow/scripts/extract_parasitics.tcl
	PLATFORM_DIR=$(eco_kit) EXTRACT_LEFS="$(top17_lefs)" EXTRACT_DEF=$< EXTRACT_SPEF=$@ \
		openroad -no_splash -exit flow/scripts/extract_parasitics.tcl > $(top17_logs)/spare_eco_extract.log 2>&1 \
		|| { tail -20 $(top17_logs)/spare_eco_extract.log; exit 1; }

$(top17_dir)/view/%.txt: $(top17_results)/spare_eco.spef flow/scripts/spare_eco_view.tcl \
		$(wildcard constraints/redm_top/*.sdc)
	mkdir -p $(@D)
	ECO_VIEW_MODE=$* SLOW_LIB_FILES="$(call top16_view_libs,slow)" FAST_LIB_FILES="$(call top16_view_libs,fast)" \
		EXTRACT_LEFS="$(top17_lefs)" EXTRACT_DEF=$(top17_results)/spare_eco_route.def EXTRACT_SPEF=$< ECO_VIEW=$@ \
		openroad -no_splash -exit flow/scripts/spare_eco_view.tcl > $(@D)/$*.log 2>&1 \
		|| { tail -20 $(@D)/$*.log; exit 1; }
	sed 's/^/$* /' $@

$(top17_dir)/view/summary.txt: $(foreach mode,$(top17_modes),$(top17_dir)/view/$(mode).txt)
	for mode in $(top17_modes); do sed "s/^/$$mode /" $(top17_dir)/view/$$mode.txt; done > $@
	awk '$$4 < 0 {bad = 1; print "negative slack: " $$0} END {exit bad}' $@

# 5. the flow's final report and the GDS with the partitions merged
$(top17_results)/6_final.gds $(top17_results)/6_final.def &: $(top17_results)/6_1_fill.odb \
		$(top17_dir)/view/summary.txt $(a15_results)/6_final.gds flow/scripts/top_supply_rc.tcl
	rm -f $(top17_results)/6_final.*
	$(call flow,$(top17),do-6_report do-gds) > $(top17_logs)/6_final.make.log
	test -s $(top17_results)/6_final.gds

$(top17_results)/6_final.sdc: $(top17_results)/6_final.gds
	cp $(top17_results)/6_1_fill.sdc $@

# The 1.7 source copy is made here, so that the sign-off runs that follow
# side by side find it made.
route-top-1-7: $(top17_results)/6_final.gds $(top17_results)/6_final.sdc scan-top-1-7 spares-top-1-7 masks-top-1-7 \
	eco17-sources

# scan chains of the changed top, which must equal the 1.6 top's
top17_chains = $(top17_dir)/redm_top.scan

scan-top-1-7: $(top17_chains)

$(top17_chains): $(top17_results)/6_final.gds $(a15_chains) flow/scripts/top_scan_trace.tcl
	SCAN_DATABASE=$(top17_results)/6_final.odb SCAN_PARTITION_FILE=$(a15_chains) SCAN_FILE=$@ \
		$(call odb_script,flow/scripts/top_scan_trace.tcl,$@.log)
	tail -1 $@.log
	cmp $@ $(top16_chains)

# the spares after the change: the taken ones against their records, the
# free ones on their ties, and what stays in reach of each register
top17_spares = $(top17_dir)/spares

spares-top-1-7: $(top17_spares)/summary.json

$(top17_spares)/summary.json $(top17_spares)/redm_top_spares.csv &: $(top17_results)/6_final.def \
		$(top17_edits)/summary.json scripts/spare_plan.py flow/$(top12)/config.mk
	mkdir -p $(top17_spares)
	python3 scripts/spare_plan.py report --def $< \
		$(foreach lef,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
			fakeram7_128x64.lef fakeram7_256x32.lef,--lef $(eco_kit)/lef/$(lef)) --lef $(t15_abstract)/redm_antenna.lef \
		--die-width 470 --settings flow/$(top12)/config.mk --register-pattern '^(SDFH|DFFHQN|DFFASRHQN)' \
		--taken $(top17_edits)/summary.json \
		--summary $(top17_spares)/summary.json --list $(top17_spares)/redm_top_spares.csv

# the masks that the change makes again, against the 1.6 top's GDS
top17_masks = $(top17_dir)/masks

masks-top-1-7: $(top17_masks)/mask_diff.json

$(top17_masks)/mask_diff.json: $(top17_results)/6_final.gds $(top16_results)/6_final.gds scripts/gds_mask_diff.py
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/gds_mask_diff.py --old $(top16_results)/6_final.gds --new $< \
		--layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp --json $@ --text $(top17_masks)/mask_diff.txt \
		--threads 4 --expect-unchanged $(top13_unchanged_masks)
	cat $(top17_masks)/mask_diff.txt

# scan-chain definition and every check of the 1.6 top on the 1.7 layout
top17_scan_definition = build/handoff/$(top17)/redm_top_scan.json

$(top17_scan_definition): $(top17_chains) constraints/redm_top/shift.sdc scripts/scan_definition.py
	python3 scripts/scan_definition.py --design redm_top --chains $(top17_chains) \
		--sdc constraints/redm_top/shift.sdc --out $@

checks-top-1-7: $(a15_scan_definition) $(top17_scan_definition) $(top17_spares)/summary.json
	$(MAKE) -k checks checks_folder=build/checks_1_7 \
		ANTENNA_NETLIST=$(a15_results)/6_final.v ANTENNA_SPEF=$(a15_results)/6_final.spef \
		TOP_NETLIST=$(top17_results)/6_final.v TOP_SPEF=$(top17_results)/6_final.spef \
		TOP_DEF=$(top17_results)/6_final.def PARTITION_LEF=$(t15_abstract)/redm_antenna.lef \
		ANTENNA_SCAN_DEFINITION=$(a15_scan_definition) TOP_SCAN_DEFINITION=$(top17_scan_definition) \
		CHECK_SIGNOFF_CONFIG=signoff/$(top16).common.toml bump_points=$(top16_dir)/reports/bump_points.txt
	$(MAKE) check-core-ready NETLIST=$(top17_results)/6_final.v

# sign-off of the 1.7 top, its drop on the all-macro MBIST workload, and the
# release run
signoff-top-1-7: eco17-sources
	signoff run signoff/$(top17).toml --out build/signoff/top_1_7_full

signoff-top-1-7-mbist: eco17-sources
	signoff run signoff/$(top17)_mbist.toml --only lock,power,ir --out build/signoff/top_1_7_mbist

release-top-1-7: eco17-sources
	signoff run signoff/$(top17).toml --release --out build/signoff/top_1_7_release

# placement picture with the spare clusters and the spares taken
picture-top-1-7: $(top17_results)/6_final.def $(top17_edits)/summary.json
	$(PYTHON_EXE) scripts/spare_picture.py --def $< \
		$(foreach lef,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
			fakeram7_128x64.lef fakeram7_256x32.lef,--lef $(eco_kit)/lef/$(lef)) --lef $(t15_abstract)/redm_antenna.lef \
		--partition redm_antenna --taken $(top17_edits)/summary.json --png doc/images/redm_top_1_7_spares.png
