# release 1.1: slot stop, an ECO on the routed top of release 1.0
# The patches apply to a copy of the sources, so that the 1.0 sources still
# build the 1.0 databases unchanged.
-include tools/eco_tools.mk

.PHONY: eco-sources synth-eco eco-edits eco route-eco signoff-eco

eco_dir = build/eco
eco_src = $(eco_dir)/src
eco_patches = eco/slot_stop_rtl.patch $(wildcard eco/slot_stop_tb.patch)

eco-sources: $(eco_src)/applied

$(eco_src)/applied: $(eco_patches) $(RTL) $(wildcard tb/*.sv)
	rm -rf $(eco_src) && mkdir -p $(eco_src)
	cp -r rtl tb $(eco_src)/
	$(foreach patch,$(eco_patches),patch --no-backup-if-mismatch -s -p1 -d $(eco_src) < $(patch) &&) true
	touch $@

# synthesis of the patched top, as for release 1.0
eco_synth = $(eco_dir)/synth
eco_netlist = $(eco_synth)/redm_top.v

synth-eco: $(eco_netlist)

$(eco_netlist): $(eco_src)/applied $(top_sdc) $(wildcard constraints/redm_top/*.sdc) tools/synth.tcl \
		tools/eco_tools.mk
	$(call synthesize_eco,$(eco_src)/rtl,$(top_sdc),$(eco_synth))

# the logic that differs, as edits of the routed 1.0 top
eco_edits = $(eco_dir)/edits/slot_stop.tcl
eco_kit = $(FLOW_HOME)/platforms/asap7

eco-edits: $(eco_edits)

$(eco_edits): $(eco_netlist) $(top_netlist) $(top_results)/6_final.gds $(top_abstract)/redm_antenna.lef \
		scripts/eco_diff.py scripts/netlist.py
	mkdir -p $(@D)
	python3 scripts/eco_diff.py --routed $(top_results)/6_final.v --start $(top_netlist) --new $(eco_netlist) \
		$(foreach lib,$(slow_libs),--lib $(lib)) \
		--macro-lef $(eco_kit)/lef/fakeram7_128x64.lef --macro-lef $(eco_kit)/lef/fakeram7_256x32.lef \
		--macro-lef $(top_abstract)/redm_antenna.lef \
		--tcl $@ --summary $(@D)/summary.json | tee $(@D)/eco_diff.log

# the edits placed and routed on a copy of the routed 1.0 top
eco_results = $(call flow_results,eco)

eco: $(eco_results)/eco_apply.odb

$(eco_results)/eco_apply.odb: $(eco_edits) flow/scripts/eco_apply.tcl flow/eco/config.mk
	mkdir -p $(eco_results)
	rm -f $(eco_results)/eco_* $(eco_results)/6_*
	cp $(top_results)/6_final.odb $(eco_results)/eco_start.odb
	cp $(top_results)/6_final.sdc $(eco_results)/eco_start.sdc
	ECO_START_ODB=eco_start.odb ECO_START_SDC=eco_start.sdc ECO_EDITS=$(abspath $(eco_edits)) ECO_OUT_ODB=$@ \
		$(call flow,eco,run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_apply.tcl RUN_LOG_NAME_STEM=eco_apply) \
		> /dev/null
	test -s $@
	cat $@.eco.txt | head -3

# The edited layout is extracted as sign-off extracts it, by the open
# extractor, and timed on that in the functional mode at both corners. Only
# what the change has cost is repaired. Then the flow's final report and the
# GDS with the partitions merged.
route-eco: $(eco_results)/6_final.gds $(eco_results)/6_final.sdc scan-eco

eco_lefs = $(addprefix $(eco_kit)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_128x64.lef fakeram7_256x32.lef) $(top_abstract)/redm_antenna.lef

$(eco_results)/eco_apply.spef: $(eco_results)/eco_apply.odb flow/scripts/extract_parasitics.tcl
	PLATFORM_DIR=$(eco_kit) EXTRACT_LEFS="$(eco_lefs)" EXTRACT_DEF=$(eco_results)/eco_apply.def EXTRACT_SPEF=$@ \
		openroad -no_splash -exit flow/scripts/extract_parasitics.tcl > $(call flow_dir,eco)/logs/eco_extract.log 2>&1 \
		|| { tail -20 $(call flow_dir,eco)/logs/eco_extract.log; exit 1; }

# The view that decides the repair is timed by the open timer, which is
# sign-off's. The router's own reads the worst setup of the changed top about
# 3 ps lower, on cell delays, and is kept beside it in the log.
eco_view_libs = $(call cell_libs,$(call corner_code,$(1))) $(kit_libs)/fakeram7_128x64.lib \
	$(kit_libs)/fakeram7_256x32.lib $(top_abstract)/redm_antenna_$(1).lib

$(eco_results)/eco_view.txt: $(eco_results)/eco_apply.spef flow/scripts/eco_view.tcl \
		$(wildcard constraints/redm_top/*.sdc)
	SLOW_LIB_FILES="$(call eco_view_libs,slow)" FAST_LIB_FILES="$(call eco_view_libs,fast)" \
		EXTRACT_LEFS="$(eco_lefs)" EXTRACT_DEF=$(eco_results)/eco_apply.def EXTRACT_SPEF=$< ECO_VIEW=$@ \
		openroad -no_splash -exit flow/scripts/eco_view.tcl > $(call flow_dir,eco)/logs/eco_view.log 2>&1 \
		|| { tail -20 $(call flow_dir,eco)/logs/eco_view.log; exit 1; }
	cat $@

$(eco_results)/6_1_fill.odb: $(eco_results)/eco_apply.odb $(eco_results)/eco_view.txt flow/scripts/eco_repair.tcl
	rm -f $(eco_results)/6_*
	ECO_IN_ODB=eco_apply.odb ECO_SPEF=$(eco_results)/eco_apply.spef ECO_VIEW=$(eco_results)/eco_view.txt \
		ECO_PROJECT=$(CURDIR) ECO_OUT_ODB=$@ \
		$(call flow,eco,run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_repair.tcl RUN_LOG_NAME_STEM=eco_repair) \
		> /dev/null
	cp $(eco_results)/eco_start.sdc $(eco_results)/6_1_fill.sdc
	grep -h '^eco ' $(call flow_dir,eco)/logs/eco_repair.log

$(eco_results)/6_final.gds $(eco_results)/6_final.def &: $(eco_results)/6_1_fill.odb \
		$(antenna_results)/6_final.gds flow/scripts/top_supply_rc.tcl
	rm -f $(eco_results)/6_final.*
	$(call flow,eco,do-6_report do-gds) > $(call flow_dir,eco)/logs/6_final.make.log
	test -s $(eco_results)/6_final.gds

# the constraints of the final database, as the flow's final stage copies them
$(eco_results)/6_final.sdc: $(eco_results)/6_final.gds
	cp $(eco_results)/6_1_fill.sdc $@

# scan chains of the changed top
eco_chains = $(eco_dir)/redm_top.scan

scan-eco: $(eco_chains)

$(eco_chains): $(eco_results)/6_final.gds $(antenna_chains) flow/scripts/top_scan_trace.tcl
	SCAN_DATABASE=$(eco_results)/6_final.odb SCAN_PARTITION_FILE=$(antenna_chains) SCAN_FILE=$@ \
		$(call odb_script,flow/scripts/top_scan_trace.tcl,$@.log)
	tail -1 $@.log

# scan-chain definition of the changed top, and the project's checks on its
# final layout, in a folder of their own
eco_scan_definition = build/handoff/eco/redm_top_scan.json

$(eco_scan_definition): $(eco_chains) constraints/redm_top/shift.sdc scripts/scan_definition.py
	python3 scripts/scan_definition.py --design redm_top --chains $(eco_chains) \
		--sdc constraints/redm_top/shift.sdc --out $@

.PHONY: checks-eco
checks-eco: $(eco_scan_definition)
	$(MAKE) -k checks checks_folder=build/checks_eco TOP_NETLIST=$(eco_results)/6_final.v \
		TOP_SPEF=$(eco_results)/6_final.spef TOP_DEF=$(eco_results)/6_final.def \
		TOP_SCAN_DEFINITION=$(eco_scan_definition)

# sign-off of the changed top, and its drop on the all-macro MBIST workload
signoff-eco: route-eco eco-sources
	signoff run signoff/redm_top_eco.toml --out build/signoff/eco_full
	signoff run signoff/redm_top_eco_mbist.toml --only lock,power,ir --out build/signoff/eco_mbist
