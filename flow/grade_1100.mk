# release 1.4: the 1.1 GHz speed grade of the partition and the top, the 1.3
# function laid out afresh at 909 ps (specification, section Speed grade
# 1.1 GHz). Its sources, constraints, settings, scripts and build folders are
# its own; no file that the 1.0 to 1.3 rules read is changed by it.
-include tools/grade_tools.mk

.PHONY: grade-sources synth-antenna-1100 place-antenna-1100 prove-antenna-1100 cts-antenna-1100 \
	groute-antenna-1100 route-antenna-1100 scan-antenna-1100 synth-top-1100 place-top-1100 \
	cts-top-1100 groute-top-1100 route-top-1100 route-top-1100-layout scan-top-1100 spares-top-1100 \
	clean-1100

# sources: the 1.6 copy (slot-stop, guard, merge and bridge patches) with the
# grade's own patch applied after them, and the locked bench with its patches
g11_dir = build/grade_1100
g11_src = $(g11_dir)/src
g11_rtl_patches = eco/slot_stop_rtl.patch eco/num_rb_guard_rtl.patch eco/merge_remainder_rtl.patch \
	eco/core_ready_rtl.patch $(wildcard eco/grade_1100_rtl.patch)
g11_tb_patches = eco/slot_stop_tb.patch eco/num_rb_guard_tb.patch eco/merge_remainder_tb.patch

grade-sources: $(g11_src)/applied

$(g11_src)/rtl.applied: $(g11_rtl_patches) $(RTL)
	rm -rf $(g11_src)/rtl && mkdir -p $(g11_src)
	cp -r rtl $(g11_src)/
	$(foreach patch,$(g11_rtl_patches),patch --no-backup-if-mismatch -s -p1 -d $(g11_src) < $(patch) &&) true
	touch $@

$(g11_src)/applied: $(g11_src)/rtl.applied $(g11_tb_patches) $(wildcard tb/*.sv)
	rm -rf $(g11_src)/tb
	cp -r tb $(g11_src)/
	$(foreach patch,$(g11_tb_patches),patch --no-backup-if-mismatch -s -p1 -d $(g11_src) < $(patch) &&) true
	touch $@

# ---------------------------------------------------------------------------
# partition
g11a = redm_antenna_1100
g11a_synth = $(g11_dir)/synth/redm_antenna
g11a_netlist = $(g11a_synth)/redm_antenna.v
g11a_sdc = constraints/$(g11a)/flow.sdc
g11a_sdcs = $(wildcard constraints/$(g11a)/*.sdc)
g11a_results = $(call flow_results,$(g11a))
g11a_logs = $(call flow_dir,$(g11a))/logs
g11a_scripts = $(addprefix flow/scripts/,antenna_macros.tcl antenna_tapcell.tcl antenna_pdn.tcl \
	antenna_pins.tcl scan_swap.tcl legalize.tcl check_placed.tcl)

synth-antenna-1100: $(g11a_netlist)

$(g11a_netlist): $(g11_src)/rtl.applied $(g11a_sdcs) tools/synth.tcl tools/grade_tools.mk
	$(call synthesize_from,$(g11_src)/rtl,redm_antenna,$(g11a_sdc),$(g11a_synth),$(g11a))

$(g11a_results)/1_2_yosys.v: $(g11a_netlist)
	mkdir -p $(@D)
	cp $< $@

$(g11a_results)/1_2_yosys.sdc: $(g11a_sdc)
	mkdir -p $(@D)
	cp $< $@

place-antenna-1100: $(g11a_results)/3_3_place_gp.odb

$(g11a_results)/3_3_place_gp.odb: $(g11a_results)/1_2_yosys.v $(g11a_results)/1_2_yosys.sdc \
		flow/$(g11a)/config.mk $(g11a_scripts) $(g11a_sdcs)
	rm -f $(g11a_results)/1_synth.* $(g11a_results)/2_* $(g11a_results)/3_*
	$(call flow,$(g11a),$@)

$(g11a_results)/%.def: $(g11a_results)/%.odb
	$(call stage_def,$<,$@)

# the placed netlist against the grade's sources
g11a_equiv = build/equiv/$(g11a)

prove-antenna-1100: $(g11a_equiv)/proved

$(g11a_equiv)/proved: $(g11a_results)/3_3_place_gp.odb $(g11_src)/rtl.applied
	$(call prove_from,$(g11_src)/rtl,redm_antenna,$<,$(@D),$(g11a))
	touch $@

cts-antenna-1100: $(g11a_results)/4_cts.odb
groute-antenna-1100: $(g11a_results)/5_1_grt.odb
route-antenna-1100: $(g11_src)/applied $(g11a_results)/6_final.gds scan-antenna-1100

$(g11a_results)/3_place.odb: $(g11a_results)/3_3_place_gp.odb flow/scripts/antenna_scan_chains.tcl
	rm -f $(addprefix $(g11a_results)/,3_4_* 3_5_* 3_place.* 4_* 5_* 6_*)
	$(call flow,$(g11a),$@ $(g11a_results)/3_place.sdc)

$(g11a_results)/4_cts.odb: $(g11a_results)/3_place.odb flow/scripts/antenna_clock_prepare.tcl \
		flow/scripts/antenna_clock_repair.tcl $(g11a_sdcs)
	rm -f $(addprefix $(g11a_results)/,4_* 5_* 6_*)
	$(call flow,$(g11a),$@)

$(g11a_results)/5_1_grt.odb: $(g11a_results)/4_cts.odb
	rm -f $(addprefix $(g11a_results)/,5_* 6_*)
	$(call flow,$(g11a),$@)

$(g11a_results)/5_route.odb: $(g11a_results)/5_1_grt.odb
	rm -f $(addprefix $(g11a_results)/,5_2_* 5_3_* 5_route.* 6_*)
	$(call flow,$(g11a),$@)

$(g11a_results)/6_final.gds $(g11a_results)/6_final.def &: $(g11a_results)/5_route.odb
	rm -f $(g11a_results)/6_*
	$(call flow,$(g11a),$(g11a_results)/6_final.gds $(g11a_results)/6_final.sdc)
	$(call route_excerpt,$(g11a))

g11a_chains = build/$(g11a)/redm_antenna.scan

scan-antenna-1100: $(g11a_chains)

$(g11a_chains): $(g11a_results)/6_final.gds flow/scripts/scan_trace.tcl
	SCAN_DATABASE=$(g11a_results)/6_final.odb SCAN_FILE=$@ $(call odb_script,flow/scripts/scan_trace.tcl,$@.log)

# ---------------------------------------------------------------------------
# top
g11t = redm_top_1100
g11t_dir = build/$(g11t)
g11t_synth = $(g11t_dir)/synth
g11t_netlist = $(g11t_synth)/redm_top.v
g11t_sdc = constraints/$(g11t)/flow.sdc
g11t_sdcs = $(wildcard constraints/$(g11t)/*.sdc)
g11t_results = $(call flow_results,$(g11t))
g11t_logs = $(call flow_dir,$(g11t))/logs
g11t_abstract = $(g11t_dir)/abstract

synth-top-1100: $(g11t_netlist)

$(g11t_netlist): $(g11_src)/rtl.applied $(g11t_sdcs) tools/synth.tcl tools/grade_tools.mk
	$(call synthesize_from,$(g11_src)/rtl,redm_top,$(g11t_sdc),$(g11t_synth),$(g11t),redm_antenna)

# the grade partition's views, from its latest database, a session for each
# corner
g11a_database = $(or $(firstword $(wildcard $(addprefix $(g11a_results)/, \
	6_final.odb 5_route.odb 4_cts.odb 3_place.odb 3_3_place_gp.odb))), $(g11a_results)/3_3_place_gp.odb)
g11t_abstract_views = $(g11t_abstract)/redm_antenna.lef $(g11t_abstract)/redm_antenna_slow.lib \
	$(g11t_abstract)/redm_antenna_typical.lib $(g11t_abstract)/redm_antenna_fast.lib

define g11_abstract_corner
	mkdir -p $(CURDIR)/$(2)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$(CURDIR)/flow/$(g11a)/config.mk \
		WORK_HOME=$(CURDIR)/$(2) \
		RESULTS_DIR=$(g11a_results) \
		LOG_DIR=$(CURDIR)/$(2) \
		REPORTS_DIR=$(CURDIR)/$(2) \
		OBJECTS_DIR=$(CURDIR)/$(2) \
		OPENROAD_EXE=$(PNR_TOOL) NUM_CORES=$(THREADS) CORNERS=$(1) \
		ABSTRACT_DATABASE=$(abspath $(g11a_database)) ABSTRACT_DIR=$(CURDIR)/$(2) \
		run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_abstract.tcl RUN_LOG_NAME_STEM=abstract_$(1) \
		> /dev/null 2>&1 || { tail -20 $(2)/abstract_$(1).log; exit 1; }
	test -s $(2)/redm_antenna_$(1).lib
endef

$(g11t_abstract)/redm_antenna.lef $(g11t_abstract)/redm_antenna_slow.lib &: $(g11a_database) \
		flow/scripts/top_abstract.tcl
	$(call g11_abstract_corner,slow,$(g11t_abstract))

$(g11t_abstract)/redm_antenna_typical.lib: $(g11a_database) flow/scripts/top_abstract.tcl
	$(call g11_abstract_corner,typical,$(g11t_abstract))

$(g11t_abstract)/redm_antenna_fast.lib: $(g11a_database) flow/scripts/top_abstract.tcl
	$(call g11_abstract_corner,fast,$(g11t_abstract))

g11t_partition_clock = $(g11t_abstract)/redm_antenna_clock.txt

$(g11t_partition_clock): $(g11a_database) flow/scripts/top_partition_clock.tcl
	mkdir -p $(@D)
	PARTITION_DATABASE=$(g11a_database) PARTITION_CLOCK_FILE=$@ PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		$(call odb_script,flow/scripts/top_partition_clock.tcl,$@.log)

$(g11t_results)/1_2_yosys.v: $(g11t_netlist)
	mkdir -p $(@D)
	cp $< $@

$(g11t_results)/1_2_yosys.sdc: $(g11t_sdc)
	mkdir -p $(@D)
	cp $< $@

g11t_place_scripts = $(addprefix flow/scripts/,top_floorplan.tcl top_pdn.tcl top_bumps.tcl \
	top_place_report.tcl scan_swap.tcl) flow/scripts_1100/top_pins.tcl

place-top-1100: $(g11t_results)/3_3_place_gp.odb

$(g11t_results)/3_3_place_gp.odb: $(g11t_results)/1_2_yosys.v $(g11t_results)/1_2_yosys.sdc \
		$(g11t_abstract_views) flow/$(g11t)/config.mk $(g11t_place_scripts) $(g11t_sdcs)
	@test -s $(top13_results)/6_final.def || { echo "the 1.3 top's routed DEF, whose ports the grade keeps, is missing: make route-top-1-3"; exit 1; }
	rm -f $(addprefix $(g11t_results)/,1_synth.* 2_* 3_*)
	$(call flow,$(g11t),$@)

$(g11t_results)/%.def: $(g11t_results)/%.odb
	$(call stage_def,$<,$@)

# spare cells, port buffers and scan chains ahead of the placement repair
cts-top-1100: $(g11t_results)/4_cts.odb
groute-top-1100: $(g11t_results)/5_1_grt.odb

g11t_stream = flow/scripts_1100/stream_repeaters.tcl

$(g11t_results)/3_place.odb: $(g11t_results)/3_3_place_gp.odb flow/scripts/top_spare_cells.tcl \
		scripts/spare_plan.py flow/scripts/top_port_buffers.tcl flow/scripts/top_scan_chains.tcl \
		flow/scripts_1100/top_pre_resize.tcl $(g11t_stream)
	rm -f $(addprefix $(g11t_results)/,3_4_* 3_5_* 3_place.* 4_* 5_* 6_*)
	$(call flow,$(g11t),$@ $(g11t_results)/3_place.sdc)
	grep -h '^spare' $(g11t_logs)/3_4_place_resized.log

$(g11t_results)/4_cts.odb: $(g11t_results)/3_place.odb $(g11t_partition_clock) \
		flow/scripts/top_clock_trunk.tcl flow/scripts/top_clock_repair.tcl $(g11t_sdcs)
	rm -f $(addprefix $(g11t_results)/,4_* 5_* 6_*)
	$(call flow,$(g11t),$@)

$(g11t_results)/5_1_grt.odb: $(g11t_results)/4_cts.odb flow/scripts/top_route_layers.tcl
	rm -f $(addprefix $(g11t_results)/,5_* 6_*)
	$(call flow,$(g11t),$@)

$(g11t_results)/5_route.odb: $(g11t_results)/5_1_grt.odb
	rm -f $(addprefix $(g11t_results)/,5_2_* 5_3_* 5_route.* 6_* route_*)
	$(call flow,$(g11t),$@ $(g11t_results)/5_route.sdc)

# hold repair after routing on sign-off's extraction, as for release 1.2, with
# the grade's constraints
g11t_lefs = $(addprefix $(eco_kit)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_128x64.lef fakeram7_256x32.lef) $(g11t_abstract)/redm_antenna.lef
g11t_view_libs = $(call cell_libs,$(call corner_code,$(1))) $(kit_libs)/fakeram7_128x64.lib \
	$(kit_libs)/fakeram7_256x32.lib $(g11t_abstract)/redm_antenna_$(1).lib

$(g11t_results)/route_start.spef: $(g11t_results)/5_route.def flow/scripts/extract_parasitics.tcl
	PLATFORM_DIR=$(eco_kit) EXTRACT_LEFS="$(g11t_lefs)" EXTRACT_DEF=$< EXTRACT_SPEF=$@ \
		openroad -no_splash -exit flow/scripts/extract_parasitics.tcl > $(g11t_logs)/route_start_extract.log 2>&1 \
		|| { tail -20 $(g11t_logs)/route_start_extract.log; exit 1; }

$(g11t_results)/route_start_view.txt: $(g11t_results)/route_start.spef flow/scripts_1100/eco_view.tcl $(g11t_sdcs)
	SLOW_LIB_FILES="$(call g11t_view_libs,slow)" FAST_LIB_FILES="$(call g11t_view_libs,fast)" \
		EXTRACT_LEFS="$(g11t_lefs)" EXTRACT_DEF=$(g11t_results)/5_route.def EXTRACT_SPEF=$< ECO_VIEW=$@ \
		openroad -no_splash -exit flow/scripts_1100/eco_view.tcl > $(g11t_logs)/route_start_view.log 2>&1 \
		|| { tail -20 $(g11t_logs)/route_start_view.log; exit 1; }
	cat $@

$(g11t_results)/6_0_route_hold.odb: $(g11t_results)/5_route.odb $(g11t_results)/route_start_view.txt \
		flow/scripts_1100/route_hold_repair.tcl
	rm -f $(g11t_results)/6_* $(g11t_results)/route_repaired.spef
	HOLD_IN_ODB=5_route.odb HOLD_SPEF=$(g11t_results)/route_start.spef \
		HOLD_VIEW=$(g11t_results)/route_start_view.txt HOLD_PROJECT=$(CURDIR) HOLD_OUT_ODB=$@ \
		$(call flow,$(g11t),run RUN_SCRIPT=$(CURDIR)/flow/scripts_1100/route_hold_repair.tcl \
		RUN_LOG_NAME_STEM=6_0_route_hold) > /dev/null
	grep -h '^route hold' $(g11t_logs)/6_0_route_hold.log

# the ready inputs' ECO (its script gives the reason), in two steps, each on
# the extraction of the layout before it: the repeaters are moved, then
# cells are swapped
$(g11t_results)/route_repaired.spef: $(g11t_results)/6_0_route_hold.def flow/scripts/extract_parasitics.tcl
	PLATFORM_DIR=$(eco_kit) EXTRACT_LEFS="$(g11t_lefs)" EXTRACT_DEF=$< EXTRACT_SPEF=$@ \
		openroad -no_splash -exit flow/scripts/extract_parasitics.tcl > $(g11t_logs)/route_repaired_extract.log 2>&1 \
		|| { tail -20 $(g11t_logs)/route_repaired_extract.log; exit 1; }

$(g11t_results)/6_0_ready_moved.odb: $(g11t_results)/6_0_route_hold.odb $(g11t_results)/route_repaired.spef \
		flow/scripts_1100/ready_inputs_eco.tcl flow/$(g11t)/config.mk
	rm -f $(g11t_results)/6_0_ready_moved.* $(g11t_results)/ready_moved.spef $(g11t_results)/6_1_* \
		$(g11t_results)/6_final.*
	READY_ECO_STEP=move ECO_IN_ODB=6_0_route_hold.odb ECO_SPEF=$(g11t_results)/route_repaired.spef \
		ECO_PROJECT=$(CURDIR) ECO_OUT_ODB=$@ \
		$(call flow,$(g11t),run RUN_SCRIPT=$(CURDIR)/flow/scripts_1100/ready_inputs_eco.tcl \
		RUN_LOG_NAME_STEM=6_0_ready_move) > /dev/null
	grep -h '^ready inputs ECO' $(g11t_logs)/6_0_ready_move.log

$(g11t_results)/ready_moved.spef: $(g11t_results)/6_0_ready_moved.def flow/scripts/extract_parasitics.tcl
	PLATFORM_DIR=$(eco_kit) EXTRACT_LEFS="$(g11t_lefs)" EXTRACT_DEF=$< EXTRACT_SPEF=$@ \
		openroad -no_splash -exit flow/scripts/extract_parasitics.tcl > $(g11t_logs)/ready_moved_extract.log 2>&1 \
		|| { tail -20 $(g11t_logs)/ready_moved_extract.log; exit 1; }

$(g11t_results)/6_1_fill.odb: $(g11t_results)/6_0_ready_moved.odb $(g11t_results)/ready_moved.spef \
		flow/scripts_1100/ready_inputs_eco.tcl flow/$(g11t)/config.mk
	rm -f $(g11t_results)/6_1_* $(g11t_results)/6_final.*
	READY_ECO_STEP=size ECO_IN_ODB=6_0_ready_moved.odb ECO_SPEF=$(g11t_results)/ready_moved.spef \
		ECO_PROJECT=$(CURDIR) ECO_OUT_ODB=$@ \
		$(call flow,$(g11t),run RUN_SCRIPT=$(CURDIR)/flow/scripts_1100/ready_inputs_eco.tcl \
		RUN_LOG_NAME_STEM=6_0_ready_size) > /dev/null
	cp $(g11t_results)/5_route.sdc $(g11t_results)/6_1_fill.sdc
	grep -h '^ready inputs ECO' $(g11t_logs)/6_0_ready_size.log

$(g11t_results)/route_hold.spef: $(g11t_results)/6_1_fill.def flow/scripts/extract_parasitics.tcl
	PLATFORM_DIR=$(eco_kit) EXTRACT_LEFS="$(g11t_lefs)" EXTRACT_DEF=$< EXTRACT_SPEF=$@ \
		openroad -no_splash -exit flow/scripts/extract_parasitics.tcl > $(g11t_logs)/route_hold_extract.log 2>&1 \
		|| { tail -20 $(g11t_logs)/route_hold_extract.log; exit 1; }

$(g11t_results)/route_hold_view.txt: $(g11t_results)/route_hold.spef flow/scripts_1100/eco_view.tcl $(g11t_sdcs)
	SLOW_LIB_FILES="$(call g11t_view_libs,slow)" FAST_LIB_FILES="$(call g11t_view_libs,fast)" \
		EXTRACT_LEFS="$(g11t_lefs)" EXTRACT_DEF=$(g11t_results)/6_1_fill.def EXTRACT_SPEF=$< ECO_VIEW=$@ \
		openroad -no_splash -exit flow/scripts_1100/eco_view.tcl > $(g11t_logs)/route_hold_view.log 2>&1 \
		|| { tail -20 $(g11t_logs)/route_hold_view.log; exit 1; }
	cat $@

# The partition is routed first, in a make of its own, so that the top's
# views of it come from its final database.
route-top-1100:
	$(MAKE) grade-sources
	$(MAKE) route-antenna-1100
	$(MAKE) route-top-1100-layout

route-top-1100-layout: $(g11t_results)/6_final.gds $(g11t_results)/6_final.sdc \
	$(g11t_results)/route_hold_view.txt scan-top-1100 spares-top-1100 spares-reach-1100

$(g11t_results)/6_final.gds $(g11t_results)/6_final.def &: $(g11t_results)/6_1_fill.odb \
		$(g11a_results)/6_final.gds flow/scripts/top_supply_rc.tcl
	rm -f $(g11t_results)/6_final.*
	$(call flow,$(g11t),do-6_report do-gds) > $(g11t_logs)/6_final.make.log
	test -s $(g11t_results)/6_final.gds

$(g11t_results)/6_final.sdc: $(g11t_results)/6_final.gds
	cp $(g11t_results)/6_1_fill.sdc $@

g11t_chains = $(g11t_dir)/redm_top.scan

scan-top-1100: $(g11t_chains)

$(g11t_chains): $(g11t_results)/6_final.gds $(g11a_chains) flow/scripts/top_scan_trace.tcl
	SCAN_DATABASE=$(g11t_results)/6_final.odb SCAN_PARTITION_FILE=$(g11a_chains) SCAN_FILE=$@ \
		$(call odb_script,flow/scripts/top_scan_trace.tcl,$@.log)
	tail -1 $@.log

g11t_spares = $(g11t_dir)/spares

spares-top-1100: $(g11t_spares)/summary.json

$(g11t_spares)/summary.json $(g11t_spares)/redm_top_spares.csv &: $(g11t_results)/6_final.def \
		scripts/spare_plan.py flow/$(g11t)/config.mk
	mkdir -p $(g11t_spares)
	python3 scripts/spare_plan.py report --def $< \
		$(foreach lef,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
			fakeram7_128x64.lef fakeram7_256x32.lef,--lef $(eco_kit)/lef/$(lef)) --lef $(g11t_abstract)/redm_antenna.lef \
		--die-width 470 \
		--settings flow/$(g11t)/config.mk --register-pattern '^(SDFH|DFFHQN|DFFASRHQN)' \
		--summary $(g11t_spares)/summary.json --list $(g11t_spares)/redm_top_spares.csv

clean-1100:
	rm -rf $(g11_dir) build/$(g11a) $(g11t_dir) $(g11a_equiv)

# the reach of a metal-only fix through the spares
-include flow/grade_1100_spares.mk

# sign-off of the grade's partition and top, their drops on the all-macro
# MBIST workload, and the release runs; the top is the latest metal-only
# change, release 1.8's, on the grade's 1.8 copy
.PHONY: signoff-antenna-1100 signoff-antenna-1100-mbist signoff-top-1100 signoff-top-1100-mbist \
	release-antenna-1100 release-top-1100 check-rebuilt-1-3 check-rebuilt-all

signoff-antenna-1100: grade-sources
	signoff run signoff/$(g11a).toml --out build/signoff/antenna_1100_full

signoff-antenna-1100-mbist: grade-sources
	signoff run signoff/$(g11a)_mbist.toml --only lock,power,ir --out build/signoff/antenna_1100_mbist

signoff-top-1100: grade18-sources
	signoff run signoff/$(g11t).toml --out build/signoff/top_1100_full

signoff-top-1100-mbist: grade18-sources
	signoff run signoff/$(g11t)_mbist.toml --only lock,power,ir --out build/signoff/top_1100_mbist

release-antenna-1100: grade-sources
	signoff run signoff/$(g11a).toml --release --out build/signoff/antenna_1100_release

release-top-1100: grade18-sources
	signoff run signoff/$(g11t).toml --release --out build/signoff/top_1100_release

# the 1.3 top against the checksum of its release record, beside the earlier
# releases' comparison
check-rebuilt-1-3:
	python3 scripts/check_rebuilt.py --name redm_top-1.3 --def $(top13_results)/6_final.def \
		--md5 9fb56abc954525ce57ce7b6f4e2498a2

check-rebuilt-all: check-rebuilt check-rebuilt-1-3

# layout pictures of the grade's routed partition and top (the top with the
# partitions merged, M1 to M6)
.PHONY: picture-antenna-1100 picture-top-1100

picture-antenna-1100: $(g11a_results)/6_final.gds
	$(PYTHON_EXE) scripts/gds_picture.py --gds $< --layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
		--png doc/images/redm_antenna_1100_routed.png --width 900

picture-top-1100: $(g11t_results)/6_final.gds
	$(PYTHON_EXE) scripts/gds_picture.py --gds $< --layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
		--png doc/images/redm_top_1100_routed.png --width 640 --hide-from 70
