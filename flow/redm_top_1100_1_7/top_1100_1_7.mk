# release 1.7: the core handshake's mend on the grade's routed top, through
# its spare cells, in metal alone. It builds in build/redm_top_1100_1_7 from
# the grade top's final database and the netlist of the grade's 1.7 copy.

.PHONY: spare-eco-top-1100-1-7 route-top-1100-1-7 scan-top-1100-1-7 spares-top-1100-1-7 masks-top-1100-1-7 \
	checks-top-1100-1-7 picture-top-1100-1-7 picture-top-1100-1-7-spares

g17t = redm_top_1100_1_7
g17t_dir = build/$(g17t)
g17t_results = $(call flow_results,$(g17t))
g17t_logs = $(call flow_dir,$(g17t))/logs
g17t_edits = $(g17t_dir)/edits
g17t_macro_lefs = --macro-lef $(eco_kit)/lef/fakeram7_128x64.lef --macro-lef $(eco_kit)/lef/fakeram7_256x32.lef \
	--macro-lef $(g11t_abstract)/redm_antenna.lef

# 1. the changed cone, mapped onto the spares in reach of its register. The
# gate spare_c24_ao221_0 is not taken: with the neighbours' wiring held, the
# router left an end-of-line fault on M2 between the wires to its A1 and A2
# pins, and further calls did not clear it.
g17t_avoid = spare_c24_ao221_0

$(g17t_edits)/core_state.tcl $(g17t_edits)/summary.json &: $(g17t_netlist) $(g11t_netlist) \
		$(g11t_results)/6_final.gds scripts/eco_spares.py scripts/eco_diff.py scripts/netlist.py
	mkdir -p $(g17t_edits)
	python3 scripts/eco_spares.py --routed $(g11t_results)/6_final.v --start $(g11t_netlist) --new $(g17t_netlist) \
		$(top13_libs) $(g17t_macro_lefs) --def $(g11t_results)/6_final.def $(addprefix --avoid ,$(g17t_avoid)) \
		--cell-lef $(eco_kit)/lef/asap7sc7p5t_28_L_1x_220121a.lef --cell-lef $(eco_kit)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
		--tcl $(g17t_edits)/core_state.tcl --summary $(g17t_edits)/summary.json | tee $(g17t_edits)/eco_spares.log

# 2. the edits on a copy of the grade top's final database, and the solver's
# comparison of the edited netlist with the new one before any routing
spare-eco-top-1100-1-7: $(g17t_edits)/check.json

$(g17t_results)/spare_eco_edit.odb: $(g17t_edits)/core_state.tcl flow/scripts/spare_eco_edit.tcl \
		$(g11t_results)/6_final.sdc flow/$(g17t)/config.mk
	mkdir -p $(g17t_results)
	rm -f $(g17t_results)/*
	cp $(g11t_results)/6_final.odb $(g17t_results)/eco_start.odb
	cp $(g11t_results)/6_final.sdc $(g17t_results)/eco_start.sdc
	ECO_START_ODB=eco_start.odb ECO_START_SDC=eco_start.sdc ECO_EDITS=$(abspath $<) \
		ECO_CHANGED_NETS=$(abspath $(g17t_results))/changed_nets.txt ECO_OUT_ODB=$(abspath $@) \
		$(call flow,$(g17t),run RUN_SCRIPT=$(CURDIR)/flow/scripts/spare_eco_edit.tcl RUN_LOG_NAME_STEM=spare_eco_edit) \
		> /dev/null
	grep -h '^eco:' $(g17t_logs)/spare_eco_edit.log

$(g17t_edits)/check.json: $(g17t_results)/spare_eco_edit.odb scripts/eco_spares.py
	python3 scripts/eco_spares.py --routed $(g17t_results)/spare_eco_edit.v --start $(g11t_results)/6_final.v \
		--new $(g17t_netlist) $(top13_libs) $(g17t_macro_lefs) --check $(g17t_edits)/summary.json --summary $@ \
		| tee $(g17t_edits)/check.log

# 3. the changed nets routed alone, every other wire held, and spliced back;
# a routing violation that further calls leave stops the change
$(g17t_results)/spare_eco_scratch.def: $(g17t_edits)/check.json flow/scripts_1100/spare_eco_route.tcl
	mkdir -p $(call flow_dir,$(g17t))/reports
	ECO_EDIT_DEF=$(abspath $(g17t_results))/spare_eco_edit.def ECO_CHANGED_NETS=$(abspath $(g17t_results))/changed_nets.txt \
		ECO_DRC_REPORT=$(call flow_dir,$(g17t))/reports/spare_eco_drc.rpt ECO_ROUTED_DEF=$(abspath $@) \
		$(call flow,$(g17t),run RUN_SCRIPT=$(CURDIR)/flow/scripts_1100/spare_eco_route.tcl RUN_LOG_NAME_STEM=spare_eco_route) \
		> /dev/null
	grep -h '^eco:' $(g17t_logs)/spare_eco_route.log
	test -s $@

$(g17t_results)/spare_eco_route.def: $(g17t_results)/spare_eco_scratch.def scripts/def_splice.py
	python3 scripts/def_splice.py --base $(g17t_results)/spare_eco_edit.def --routed $< \
		--nets $(g17t_results)/changed_nets.txt --out $@

$(g17t_results)/6_1_fill.odb: $(g17t_results)/spare_eco_route.def flow/scripts/spare_eco_load.tcl
	python3 -c "import json; print('\n'.join(item['name'] for item in json.load(open('$(g17t_edits)/summary.json'))['taken']))" \
		> $(g17t_results)/taken.txt
	ECO_ROUTE_DEF=$(abspath $<) ECO_TAKEN=$(abspath $(g17t_results))/taken.txt ECO_OUT_ODB=$(abspath $@) \
		$(call flow,$(g17t),run RUN_SCRIPT=$(CURDIR)/flow/scripts/spare_eco_load.tcl RUN_LOG_NAME_STEM=spare_eco_load) \
		> /dev/null
	cp $(g17t_results)/eco_start.sdc $(g17t_results)/6_1_fill.sdc
	grep -h '^eco:' $(g17t_logs)/spare_eco_load.log

# 4. timing on the view that sign-off times, in every mode at both corners,
# with the grade's constraints
g17t_modes = func shift capture mbist jtag

$(g17t_results)/spare_eco.spef: $(g17t_results)/spare_eco_route.def flow/scripts/extract_parasitics.tcl
	PLATFORM_DIR=$(eco_kit) EXTRACT_LEFS="$(g11t_lefs)" EXTRACT_DEF=$< EXTRACT_SPEF=$@ \
		openroad -no_splash -exit flow/scripts/extract_parasitics.tcl > $(g17t_logs)/spare_eco_extract.log 2>&1 \
		|| { tail -20 $(g17t_logs)/spare_eco_extract.log; exit 1; }

$(g17t_dir)/view/%.txt: $(g17t_results)/spare_eco.spef flow/scripts_1100/spare_eco_view.tcl $(g11t_sdcs)
	mkdir -p $(@D)
	ECO_VIEW_MODE=$* SLOW_LIB_FILES="$(call g11t_view_libs,slow)" FAST_LIB_FILES="$(call g11t_view_libs,fast)" \
		EXTRACT_LEFS="$(g11t_lefs)" EXTRACT_DEF=$(g17t_results)/spare_eco_route.def EXTRACT_SPEF=$< ECO_VIEW=$@ \
		openroad -no_splash -exit flow/scripts_1100/spare_eco_view.tcl > $(@D)/$*.log 2>&1 \
		|| { tail -20 $(@D)/$*.log; exit 1; }
	sed 's/^/$* /' $@

$(g17t_dir)/view/summary.txt: $(foreach mode,$(g17t_modes),$(g17t_dir)/view/$(mode).txt)
	for mode in $(g17t_modes); do sed "s/^/$$mode /" $(g17t_dir)/view/$$mode.txt; done > $@
	awk '$$4 < 0 {bad = 1; print "negative slack: " $$0} END {exit bad}' $@

# 5. the flow's final report and the GDS with the partitions merged
$(g17t_results)/6_final.gds $(g17t_results)/6_final.def &: $(g17t_results)/6_1_fill.odb \
		$(g17t_dir)/view/summary.txt $(g11a_results)/6_final.gds flow/scripts/top_supply_rc.tcl
	rm -f $(g17t_results)/6_final.*
	$(call flow,$(g17t),do-6_report do-gds) > $(g17t_logs)/6_final.make.log
	test -s $(g17t_results)/6_final.gds

$(g17t_results)/6_final.sdc: $(g17t_results)/6_final.gds
	cp $(g17t_results)/6_1_fill.sdc $@

# The grade's 1.7 copy is made here, so that the sign-off runs that follow
# side by side find it made.
route-top-1100-1-7: $(g17t_results)/6_final.gds $(g17t_results)/6_final.sdc scan-top-1100-1-7 \
	spares-top-1100-1-7 masks-top-1100-1-7 grade17-sources

# scan chains of the changed top, which must equal the grade top's
g17t_chains = $(g17t_dir)/redm_top.scan

scan-top-1100-1-7: $(g17t_chains)

$(g17t_chains): $(g17t_results)/6_final.gds $(g11a_chains) flow/scripts/top_scan_trace.tcl
	SCAN_DATABASE=$(g17t_results)/6_final.odb SCAN_PARTITION_FILE=$(g11a_chains) SCAN_FILE=$@ \
		$(call odb_script,flow/scripts/top_scan_trace.tcl,$@.log)
	tail -1 $@.log
	cmp $@ $(g11t_chains)

# the spares after the change
g17t_spares = $(g17t_dir)/spares

spares-top-1100-1-7: $(g17t_spares)/summary.json

$(g17t_spares)/summary.json $(g17t_spares)/redm_top_spares.csv &: $(g17t_results)/6_final.def \
		$(g17t_edits)/summary.json scripts/spare_plan.py flow/$(g11t)/config.mk
	mkdir -p $(g17t_spares)
	python3 scripts/spare_plan.py report --def $< \
		$(foreach lef,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
			fakeram7_128x64.lef fakeram7_256x32.lef,--lef $(eco_kit)/lef/$(lef)) --lef $(g11t_abstract)/redm_antenna.lef \
		--die-width 470 --settings flow/$(g11t)/config.mk --register-pattern '^(SDFH|DFFHQN|DFFASRHQN)' \
		--taken $(g17t_edits)/summary.json \
		--summary $(g17t_spares)/summary.json --list $(g17t_spares)/redm_top_spares.csv

# the masks that the change makes again, against the grade top's GDS. One
# changed net had a piece of wiring on M6, which its new route on M2 to M5
# leaves out, so V5 and M6 change as well.
g17t_masks = $(g17t_dir)/masks
g17t_unchanged_masks = $(filter-out V5 M6,$(top13_unchanged_masks))

masks-top-1100-1-7: $(g17t_masks)/mask_diff.json

$(g17t_masks)/mask_diff.json: $(g17t_results)/6_final.gds $(g11t_results)/6_final.gds scripts/gds_mask_diff.py
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/gds_mask_diff.py --old $(g11t_results)/6_final.gds --new $< \
		--layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp --json $@ --text $(g17t_masks)/mask_diff.txt \
		--threads 4 --expect-unchanged $(g17t_unchanged_masks)
	cat $(g17t_masks)/mask_diff.txt

# every check of the grade's top on the changed layout; its chains equal the
# grade top's, whose scan-chain definition stands
checks-top-1100-1-7: $(grade_antenna_scan_definition) $(grade_top_scan_definition) $(g17t_spares)/summary.json \
		$(g17t_chains)
	$(MAKE) -k checks checks_folder=build/checks_1100_1_7 \
		ANTENNA_NETLIST=$(grade_antenna_results)/6_final.v ANTENNA_SPEF=$(grade_antenna_results)/6_final.spef \
		TOP_NETLIST=$(g17t_results)/6_final.v TOP_SPEF=$(g17t_results)/6_final.spef \
		TOP_DEF=$(g17t_results)/6_final.def PARTITION_LEF=$(g11t_abstract)/redm_antenna.lef \
		ANTENNA_SCAN_DEFINITION=$(grade_antenna_scan_definition) TOP_SCAN_DEFINITION=$(grade_top_scan_definition) \
		bump_points=$(g11t_dir)/reports/bump_points.txt \
		CHECK_CONSTRAINTS=constraints/redm_top_1100 CHECK_FLOW_CONFIG=flow/redm_top_1100/config.mk \
		CHECK_SIGNOFF_CONFIG=signoff/redm_top_1100.common.toml CHECK_CLOCK_PERIOD=0.909
	$(MAKE) check-core-ready NETLIST=$(g17t_results)/6_final.v

# layout picture of the changed top with the partitions merged (M1 to M6),
# and the placement picture with the spare clusters and the spares taken
picture-top-1100-1-7: $(g17t_results)/6_final.gds
	$(PYTHON_EXE) scripts/gds_picture.py --gds $< --layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
		--png doc/images/redm_top_1100_1_7_routed.png --width 640 --hide-from 70

picture-top-1100-1-7-spares: $(g17t_results)/6_final.def $(g17t_edits)/summary.json
	$(PYTHON_EXE) scripts/spare_picture.py --def $< \
		$(foreach lef,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
			fakeram7_128x64.lef fakeram7_256x32.lef,--lef $(eco_kit)/lef/$(lef)) --lef $(g11t_abstract)/redm_antenna.lef \
		--partition redm_antenna --taken $(g17t_edits)/summary.json --png doc/images/redm_top_1100_1_7_spares.png
