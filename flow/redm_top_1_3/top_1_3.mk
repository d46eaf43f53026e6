# release 1.3: the NUM_RB write guard on the routed 1.2 top, through its spare
# cells, in metal alone. It builds in build/redm_top_1_3 from the 1.2 top's
# final database and the netlist of the 1.3 copy; the 1.2 rules are untouched.

.PHONY: spare-eco-top-1-3 route-top-1-3 scan-top-1-3 spares-top-1-3 masks-top-1-3 views-top-1-3

top13 = redm_top_1_3
top13_dir = build/$(top13)
top13_results = $(call flow_results,$(top13))
top13_logs = $(call flow_dir,$(top13))/logs
top13_edits = $(top13_dir)/edits
top13_libs = $(foreach lib,$(slow_libs),--lib $(lib))
top13_macro_lefs = --macro-lef $(eco_kit)/lef/fakeram7_128x64.lef --macro-lef $(eco_kit)/lef/fakeram7_256x32.lef \
	--macro-lef $(top_abstract)/redm_antenna.lef

# 1. the changed cones, mapped onto the spares in reach of their registers
$(top13_edits)/num_rb_guard.tcl $(top13_edits)/summary.json &: $(eco13_netlist) $(eco_netlist) \
		$(top12_results)/6_final.gds scripts/eco_spares.py scripts/eco_diff.py scripts/netlist.py
	mkdir -p $(top13_edits)
	python3 scripts/eco_spares.py --routed $(top12_results)/6_final.v --start $(eco_netlist) --new $(eco13_netlist) \
		$(top13_libs) $(top13_macro_lefs) --def $(top12_results)/6_final.def \
		--cell-lef $(eco_kit)/lef/asap7sc7p5t_28_L_1x_220121a.lef --cell-lef $(eco_kit)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
		--tcl $(top13_edits)/num_rb_guard.tcl --summary $(top13_edits)/summary.json | tee $(top13_edits)/eco_spares.log

# 2. the edits on a copy of the 1.2 top's final database, and the solver's
# comparison of the edited netlist with the new one before any routing
spare-eco-top-1-3: $(top13_edits)/check.json

$(top13_results)/spare_eco_edit.odb: $(top13_edits)/num_rb_guard.tcl flow/scripts/spare_eco_edit.tcl \
		$(top12_results)/6_final.sdc flow/$(top13)/config.mk
	mkdir -p $(top13_results)
	rm -f $(top13_results)/*
	cp $(top12_results)/6_final.odb $(top13_results)/eco_start.odb
	cp $(top12_results)/6_final.sdc $(top13_results)/eco_start.sdc
	ECO_START_ODB=eco_start.odb ECO_START_SDC=eco_start.sdc ECO_EDITS=$(abspath $<) \
		ECO_CHANGED_NETS=$(abspath $(top13_results))/changed_nets.txt ECO_OUT_ODB=$(abspath $@) \
		$(call flow,$(top13),run RUN_SCRIPT=$(CURDIR)/flow/scripts/spare_eco_edit.tcl RUN_LOG_NAME_STEM=spare_eco_edit) \
		> /dev/null
	grep -h '^eco:' $(top13_logs)/spare_eco_edit.log

$(top13_edits)/check.json: $(top13_results)/spare_eco_edit.odb scripts/eco_spares.py
	python3 scripts/eco_spares.py --routed $(top13_results)/spare_eco_edit.v --start $(top12_results)/6_final.v \
		--new $(eco13_netlist) $(top13_libs) $(top13_macro_lefs) --check $(top13_edits)/summary.json --summary $@ \
		| tee $(top13_edits)/check.log

# 3. the changed nets routed alone, every other wire held, and spliced back
$(top13_results)/spare_eco_scratch.def: $(top13_edits)/check.json flow/scripts/spare_eco_route.tcl
	mkdir -p $(call flow_dir,$(top13))/reports
	ECO_EDIT_DEF=$(abspath $(top13_results))/spare_eco_edit.def ECO_CHANGED_NETS=$(abspath $(top13_results))/changed_nets.txt \
		ECO_DRC_REPORT=$(call flow_dir,$(top13))/reports/spare_eco_drc.rpt ECO_ROUTED_DEF=$(abspath $@) \
		$(call flow,$(top13),run RUN_SCRIPT=$(CURDIR)/flow/scripts/spare_eco_route.tcl RUN_LOG_NAME_STEM=spare_eco_route) \
		> /dev/null
	grep -h '^eco:' $(top13_logs)/spare_eco_route.log
	test -s $@

$(top13_results)/spare_eco_route.def: $(top13_results)/spare_eco_scratch.def scripts/def_splice.py
	python3 scripts/def_splice.py --base $(top13_results)/spare_eco_edit.def --routed $< \
		--nets $(top13_results)/changed_nets.txt --out $@

$(top13_results)/6_1_fill.odb: $(top13_results)/spare_eco_route.def flow/scripts/spare_eco_load.tcl
	python3 -c "import json; print('\n'.join(item['name'] for item in json.load(open('$(top13_edits)/summary.json'))['taken']))" \
		> $(top13_results)/taken.txt
	ECO_ROUTE_DEF=$(abspath $<) ECO_TAKEN=$(abspath $(top13_results))/taken.txt ECO_OUT_ODB=$(abspath $@) \
		$(call flow,$(top13),run RUN_SCRIPT=$(CURDIR)/flow/scripts/spare_eco_load.tcl RUN_LOG_NAME_STEM=spare_eco_load) \
		> /dev/null
	cp $(top13_results)/eco_start.sdc $(top13_results)/6_1_fill.sdc
	grep -h '^eco:' $(top13_logs)/spare_eco_load.log

# 4. timing on the view that sign-off times, in every mode at both corners
top13_modes = func shift capture mbist jtag

$(top13_results)/spare_eco.spef: $(top13_results)/spare_eco_route.def flow/scripts/extract_parasitics.tcl
	PLATFORM_DIR=$(eco_kit) EXTRACT_LEFS="$(eco_lefs)" EXTRACT_DEF=$< EXTRACT_SPEF=$@ \
		openroad -no_splash -exit flow/scripts/extract_parasitics.tcl > $(top13_logs)/spare_eco_extract.log 2>&1 \
		|| { tail -20 $(top13_logs)/spare_eco_extract.log; exit 1; }

$(top13_dir)/view/%.txt: $(top13_results)/spare_eco.spef flow/scripts/spare_eco_view.tcl \
		$(wildcard constraints/redm_top/*.sdc)
	mkdir -p $(@D)
	ECO_VIEW_MODE=$* SLOW_LIB_FILES="$(call eco_view_libs,slow)" FAST_LIB_FILES="$(call eco_view_libs,fast)" \
		EXTRACT_LEFS="$(eco_lefs)" EXTRACT_DEF=$(top13_results)/spare_eco_route.def EXTRACT_SPEF=$< ECO_VIEW=$@ \
		openroad -no_splash -exit flow/scripts/spare_eco_view.tcl > $(@D)/$*.log 2>&1 \
		|| { tail -20 $(@D)/$*.log; exit 1; }
	sed 's/^/$* /' $@

$(top13_dir)/view/summary.txt: $(foreach mode,$(top13_modes),$(top13_dir)/view/$(mode).txt)
	for mode in $(top13_modes); do sed "s/^/$$mode /" $(top13_dir)/view/$$mode.txt; done > $@
	awk '$$4 < 0 {bad = 1; print "negative slack: " $$0} END {exit bad}' $@

# 5. the flow's final report and the GDS with the partitions merged
$(top13_results)/6_final.gds $(top13_results)/6_final.def &: $(top13_results)/6_1_fill.odb \
		$(top13_dir)/view/summary.txt $(antenna_results)/6_final.gds flow/scripts/top_supply_rc.tcl
	rm -f $(top13_results)/6_final.*
	$(call flow,$(top13),do-6_report do-gds) > $(top13_logs)/6_final.make.log
	test -s $(top13_results)/6_final.gds

$(top13_results)/6_final.sdc: $(top13_results)/6_final.gds
	cp $(top13_results)/6_1_fill.sdc $@

# The 1.3 source copy is made here, so that the sign-off runs that follow side
# by side find it made: two of them remaking it at once broke its testbench.
route-top-1-3: $(top13_results)/6_final.gds $(top13_results)/6_final.sdc scan-top-1-3 spares-top-1-3 masks-top-1-3 \
	$(top13_dir)/view_1_2/summary.txt eco13-sources

# scan chains of the changed top, which must equal the 1.2 top's
top13_chains = $(top13_dir)/redm_top.scan

scan-top-1-3: $(top13_chains)

$(top13_chains): $(top13_results)/6_final.gds $(antenna_chains) flow/scripts/top_scan_trace.tcl
	SCAN_DATABASE=$(top13_results)/6_final.odb SCAN_PARTITION_FILE=$(antenna_chains) SCAN_FILE=$@ \
		$(call odb_script,flow/scripts/top_scan_trace.tcl,$@.log)
	tail -1 $@.log
	cmp $@ $(top12_chains)

# the 1.2 top timed the same way, for the record's comparison
$(top13_dir)/view_1_2/%.txt: $(top12_results)/route_hold.spef flow/scripts/spare_eco_view.tcl \
		$(wildcard constraints/redm_top/*.sdc)
	mkdir -p $(@D)
	ECO_VIEW_MODE=$* SLOW_LIB_FILES="$(call eco_view_libs,slow)" FAST_LIB_FILES="$(call eco_view_libs,fast)" \
		EXTRACT_LEFS="$(eco_lefs)" EXTRACT_DEF=$(top12_results)/6_1_fill.def EXTRACT_SPEF=$< ECO_VIEW=$@ \
		openroad -no_splash -exit flow/scripts/spare_eco_view.tcl > $(@D)/$*.log 2>&1 \
		|| { tail -20 $(@D)/$*.log; exit 1; }

$(top13_dir)/view_1_2/summary.txt: $(foreach mode,$(top13_modes),$(top13_dir)/view_1_2/$(mode).txt)
	for mode in $(top13_modes); do sed "s/^/$$mode /" $(top13_dir)/view_1_2/$$mode.txt; done > $@

# the spares after the change: the taken ones against their records, the
# free ones on their ties, and what stays in reach of each register
top13_spares = $(top13_dir)/spares

spares-top-1-3: $(top13_spares)/summary.json

$(top13_spares)/summary.json $(top13_spares)/redm_top_spares.csv &: $(top13_results)/6_final.def \
		$(top13_edits)/summary.json scripts/spare_plan.py flow/$(top12)/config.mk
	mkdir -p $(top13_spares)
	python3 scripts/spare_plan.py report --def $< \
		$(foreach lef,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
			fakeram7_128x64.lef fakeram7_256x32.lef,--lef $(eco_kit)/lef/$(lef)) --lef $(top_abstract)/redm_antenna.lef \
		--die-width 470 --settings flow/$(top12)/config.mk --register-pattern '^(SDFH|DFFHQN|DFFASRHQN)' \
		--taken $(top13_edits)/summary.json \
		--summary $(top13_spares)/summary.json --list $(top13_spares)/redm_top_spares.csv

# the masks that the change makes again, against the 1.2 top's GDS; the
# change's wiring may take M2 to M5 and the cuts from V1 to V4, and every
# other mask must stay as it was
top13_masks = $(top13_dir)/masks
top13_unchanged_masks = well fin Gate GCut Active Nselect Pselect LIG LISD V0 M1 M1.pin M2.pin \
	V5 M6 V6 M7 V7 M8 V8 M9 SDT SLVT LVT BOUNDARY

masks-top-1-3: $(top13_masks)/mask_diff.json

$(top13_masks)/mask_diff.json: $(top13_results)/6_final.gds $(top12_results)/6_final.gds scripts/gds_mask_diff.py
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/gds_mask_diff.py --old $(top12_results)/6_final.gds --new $< \
		--layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp --json $@ --text $(top13_masks)/mask_diff.txt \
		--threads 4 --expect-unchanged $(top13_unchanged_masks)
	cat $(top13_masks)/mask_diff.txt

# placement picture with the spare clusters and the spares taken
.PHONY: picture-top-1-3
picture-top-1-3: $(top13_results)/6_final.def $(top13_edits)/summary.json
	$(PYTHON_EXE) scripts/spare_picture.py --def $< \
		$(foreach lef,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
			fakeram7_128x64.lef fakeram7_256x32.lef,--lef $(eco_kit)/lef/$(lef)) --lef $(top_abstract)/redm_antenna.lef \
		--partition redm_antenna --taken $(top13_edits)/summary.json --png doc/images/redm_top_1_3_spares.png

# scan-chain definition and the project's checks on the 1.3 layout
top13_scan_definition = build/handoff/redm_top_1_3/redm_top_scan.json

$(top13_scan_definition): $(top13_chains) constraints/redm_top/shift.sdc scripts/scan_definition.py
	python3 scripts/scan_definition.py --design redm_top --chains $(top13_chains) \
		--sdc constraints/redm_top/shift.sdc --out $@

.PHONY: checks-top-1-3 signoff-top-1-3 signoff-top-1-3-mbist release-top-1-3
checks-top-1-3: $(top13_scan_definition) $(top13_spares)/summary.json
	$(MAKE) -k checks checks_folder=build/checks_1_3 TOP_NETLIST=$(top13_results)/6_final.v \
		TOP_SPEF=$(top13_results)/6_final.spef TOP_DEF=$(top13_results)/6_final.def \
		TOP_SCAN_DEFINITION=$(top13_scan_definition) bump_points=$(top12_dir)/reports/bump_points.txt

# sign-off of the 1.3 top, its drop on the all-macro MBIST workload, and the
# release run
signoff-top-1-3: eco13-sources
	signoff run signoff/redm_top_1_3.toml --out build/signoff/top_1_3_full

signoff-top-1-3-mbist: eco13-sources
	signoff run signoff/redm_top_1_3_mbist.toml --only lock,power,ir --out build/signoff/top_1_3_mbist

release-top-1-3: eco13-sources
	signoff run signoff/redm_top_1_3.toml --release --out build/signoff/top_1_3_release
