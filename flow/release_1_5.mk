# release 1.5: the next base of the 1.0 GHz partition, laid out afresh from
# its unchanged RTL with spare cells, under the 1.3 top unchanged
# (specification, section Spare cells of the partition). Its settings,
# scripts and build folders are its own; no file that the builds of releases
# 1.0 to 1.4 read is changed by it.

.PHONY: place-antenna-1-5 prove-antenna-1-5 cts-antenna-1-5 groute-antenna-1-5 route-antenna-1-5 \
	scan-antenna-1-5 spare-mix-1-5

# ---------------------------------------------------------------------------
# partition
a15 = redm_antenna_1_5
a15_results = $(call flow_results,$(a15))
a15_logs = $(call flow_dir,$(a15))/logs
a15_scripts = $(addprefix flow/scripts/,antenna_macros.tcl antenna_tapcell.tcl antenna_pdn.tcl \
	scan_swap.tcl legalize.tcl) flow/scripts_1_5/antenna_pins.tcl
a15_spare_scripts = $(addprefix flow/scripts_1_5/,antenna_pre_resize.tcl antenna_spare_cells.tcl \
	antenna_scan_chains.tcl) scripts/partition_spare_plan.py
a15_frozen_def = $(antenna_results)/6_final.def

# the control logic by cell type, from which a spare cluster's kit is taken
spare-mix-1-5: build/$(a15)/spare_mix.json

build/$(a15)/spare_mix.json: $(antenna_netlist) scripts/partition_spare_mix.py scripts/netlist.py
	mkdir -p $(@D)
	python3 scripts/partition_spare_mix.py --netlist $< --top redm_antenna \
		--control u_write_assembler u_command_input u_burst_sequencer u_pilot_packer u_data_packer \
		--cluster-gates 26 --json $@

# The netlist is the 1.0 partition's: the RTL is unchanged.
$(a15_results)/1_2_yosys.v: $(antenna_netlist)
	mkdir -p $(@D)
	cp $< $@

$(a15_results)/1_2_yosys.sdc: $(antenna_sdc)
	mkdir -p $(@D)
	cp $< $@

# Placement runs through the spare cells and the scan chains, so that CI's
# early check sees them; the pins need the 1.0 partition's routed DEF.
place-antenna-1-5: $(a15_results)/3_place.def

$(a15_results)/3_3_place_gp.odb: $(a15_results)/1_2_yosys.v $(a15_results)/1_2_yosys.sdc \
		flow/$(a15)/config.mk flow/redm_antenna/config.mk $(a15_scripts) $(wildcard constraints/redm_antenna/*.sdc) \
		$(a15_frozen_def)
	rm -f $(a15_results)/1_synth.* $(a15_results)/2_* $(a15_results)/3_*
	$(call flow,$(a15),$@)

$(a15_results)/%.def: $(a15_results)/%.odb
	$(call stage_def,$<,$@)

# the placed netlist against the RTL
a15_equiv = build/equiv/$(a15)

prove-antenna-1-5: $(a15_equiv)/proved

$(a15_equiv)/proved: $(a15_results)/3_3_place_gp.odb $(RTL)
	$(call prove,redm_antenna,$<,$(@D))
	touch $@

cts-antenna-1-5: $(a15_results)/4_cts.odb
groute-antenna-1-5: $(a15_results)/5_1_grt.odb
route-antenna-1-5: $(a15_results)/6_final.gds scan-antenna-1-5

$(a15_results)/3_place.odb: $(a15_results)/3_3_place_gp.odb $(a15_spare_scripts)
	rm -f $(addprefix $(a15_results)/,3_4_* 3_5_* 3_place.* 4_* 5_* 6_*)
	$(call flow,$(a15),$@ $(a15_results)/3_place.sdc)

$(a15_results)/4_cts.odb: $(a15_results)/3_place.odb flow/scripts/antenna_clock_prepare.tcl \
		flow/scripts_1_5/antenna_clock_repair.tcl $(wildcard constraints/redm_antenna/*.sdc)
	rm -f $(addprefix $(a15_results)/,4_* 5_* 6_*)
	$(call flow,$(a15),$@)

$(a15_results)/5_1_grt.odb: $(a15_results)/4_cts.odb
	rm -f $(addprefix $(a15_results)/,5_* 6_*)
	$(call flow,$(a15),$@)

$(a15_results)/5_route.odb: $(a15_results)/5_1_grt.odb
	rm -f $(addprefix $(a15_results)/,5_2_* 5_3_* 5_route.* 6_*)
	$(call flow,$(a15),$@)

$(a15_results)/6_final.gds $(a15_results)/6_final.def &: $(a15_results)/5_route.odb
	rm -f $(a15_results)/6_*
	$(call flow,$(a15),$(a15_results)/6_final.gds $(a15_results)/6_final.sdc)
	$(call route_excerpt,$(a15))

a15_chains = build/$(a15)/redm_antenna.scan

scan-antenna-1-5: $(a15_chains)

$(a15_chains): $(a15_results)/6_final.gds flow/scripts/scan_trace.tcl
	SCAN_DATABASE=$(a15_results)/6_final.odb SCAN_FILE=$@ $(call odb_script,flow/scripts/scan_trace.tcl,$@.log)

# the 1.5 partition's views, a session for each corner, and its abstract
# against the 1.0 partition's, which the 1.3 top's layout was made on
t15 = redm_top_1_5
t15_dir = build/$(t15)
t15_results = $(call flow_results,$(t15))
t15_abstract = $(t15_dir)/abstract
t15_abstract_views = $(t15_abstract)/redm_antenna.lef $(foreach corner,slow typical fast,$(t15_abstract)/redm_antenna_$(corner).lib)

define a15_abstract_corner
	mkdir -p $(CURDIR)/$(t15_abstract)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$(CURDIR)/flow/$(a15)/config.mk \
		WORK_HOME=$(CURDIR)/$(t15_abstract) \
		RESULTS_DIR=$(a15_results) \
		LOG_DIR=$(CURDIR)/$(t15_abstract) \
		REPORTS_DIR=$(CURDIR)/$(t15_abstract) \
		OBJECTS_DIR=$(CURDIR)/$(t15_abstract) \
		OPENROAD_EXE=$(PNR_TOOL) NUM_CORES=$(THREADS) CORNERS=$(1) \
		ABSTRACT_DATABASE=$(a15_results)/6_final.odb ABSTRACT_DIR=$(CURDIR)/$(t15_abstract) \
		run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_abstract.tcl RUN_LOG_NAME_STEM=abstract_$(1) \
		> /dev/null 2>&1 || { tail -20 $(t15_abstract)/abstract_$(1).log; exit 1; }
	test -s $(t15_abstract)/redm_antenna_$(1).lib
endef

.PHONY: abstract-antenna-1-5 lef-compare-1-5
abstract-antenna-1-5: $(t15_abstract_views) lef-compare-1-5

$(t15_abstract)/redm_antenna.lef $(t15_abstract)/redm_antenna_slow.lib &: $(a15_results)/6_final.gds \
		flow/scripts/top_abstract.tcl
	$(call a15_abstract_corner,slow)

$(t15_abstract)/redm_antenna_%.lib: $(a15_results)/6_final.gds flow/scripts/top_abstract.tcl
	$(call a15_abstract_corner,$*)

lef-compare-1-5: $(t15_abstract)/lef_compare.json

$(t15_abstract)/lef_compare.json: $(t15_abstract)/redm_antenna.lef $(top_abstract)/redm_antenna.lef scripts/lef_compare.py
	python3 scripts/lef_compare.py --reference $(top_abstract)/redm_antenna.lef --candidate $< --json $@

# ---------------------------------------------------------------------------
# top: the 1.3 top's own layout, held to its checksum, merged with the 1.5
# partition's GDS in a folder of its own
.PHONY: layout-top-1-5 route-top-1-5 scan-top-1-5 merge-check-top-1-5
t15_logs = $(call flow_dir,$(t15))/logs
top13_def_md5 = 9fb56abc954525ce57ce7b6f4e2498a2
t15_copies = 6_final.def 6_final.odb 6_final.v 6_final.spef 6_final.sdc

# The copies share one date, so that no DEF is older than its database, as
# the hand-off requires.
layout-top-1-5: $(addprefix $(t15_results)/,$(t15_copies))

$(addprefix $(t15_results)/,$(t15_copies)) &: $(addprefix $(top13_results)/,$(t15_copies))
	mkdir -p $(t15_results)
	echo "$(top13_def_md5)  $(top13_results)/6_final.def" | md5sum --check --quiet
	$(foreach file,$(t15_copies),cp $(top13_results)/$(file) $(t15_results)/$(file) &&) true
	touch $(t15_results)/6_final.def
	touch -r $(t15_results)/6_final.def $(addprefix $(t15_results)/,$(t15_copies))
	echo "$(top13_def_md5)  $(t15_results)/6_final.def" | md5sum --check --quiet

$(t15_results)/6_final.gds: $(addprefix $(t15_results)/,$(t15_copies)) $(a15_results)/6_final.gds \
		$(t15_abstract)/redm_antenna.lef flow/$(t15)/config.mk
	rm -f $(t15_results)/6_1_merged.gds $@
	mkdir -p $(t15_logs)
	$(call flow,$(t15),do-gds) > $(t15_logs)/6_gds.make.log 2>&1 || { tail -20 $(t15_logs)/6_gds.make.log; exit 1; }
	test -s $@

# the merged partition cell against the 1.5 partition's GDS, and every mask
# outside the four partition outlines against the 1.3 top's GDS
merge-check-top-1-5: $(t15_dir)/merge/merge_check.json

$(t15_dir)/merge/merge_check.json: $(t15_results)/6_final.gds $(a15_results)/6_final.gds $(top13_results)/6_final.gds \
		scripts/gds_merge_check.py
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/gds_merge_check.py --merged $< --partition $(a15_results)/6_final.gds \
		--reference-top $(top13_results)/6_final.gds --cell redm_antenna --threads 4 \
		--json $@ --text $(t15_dir)/merge/merge_check.txt
	cat $(t15_dir)/merge/merge_check.txt

# scan chains of the 1.5 top: the 1.3 top's segments with the 1.5 partition's
# chains, which are longer by its spare flops
t15_chains = $(t15_dir)/redm_top.scan

scan-top-1-5: $(t15_chains)

$(t15_chains): $(t15_results)/6_final.odb $(a15_chains) flow/scripts/top_scan_trace.tcl
	SCAN_DATABASE=$(t15_results)/6_final.odb SCAN_PARTITION_FILE=$(a15_chains) SCAN_FILE=$@ \
		$(call odb_script,flow/scripts/top_scan_trace.tcl,$@.log)
	tail -1 $@.log

route-top-1-5: $(t15_results)/6_final.gds scan-top-1-5 merge-check-top-1-5 abstract-antenna-1-5 check-unchanged-top-1-5 \
	eco13-sources

# scan-chain definitions of both 1.5 levels
a15_scan_definition = build/handoff/$(a15)/redm_antenna_scan.json
t15_scan_definition = build/handoff/$(t15)/redm_top_scan.json

$(a15_scan_definition): $(a15_chains) constraints/redm_antenna/shift.sdc scripts/scan_definition.py
	python3 scripts/scan_definition.py --design redm_antenna --chains $(a15_chains) \
		--sdc constraints/redm_antenna/shift.sdc --out $@

$(t15_scan_definition): $(t15_chains) constraints/redm_top/shift.sdc scripts/scan_definition.py
	python3 scripts/scan_definition.py --design redm_top --chains $(t15_chains) \
		--sdc constraints/redm_top/shift.sdc --out $@

# ---------------------------------------------------------------------------
# The boundary contract with the frozen 1.3 top: each port's Liberty arcs
# against the 1.0 partition's, per corner, within a bound from the 1.3 top's
# slack at the endpoints that the port reaches (hold at both corners with the
# partitions as their 1.0 views, setup from flat timing at the slow corner).
# The comparison runs right after the partition's route and before its
# sign-off (specification, section Release 1.5).
.PHONY: arcs-1-5
arcs15_dir = build/arcs_1_5
arcs15_modes = func shift capture mbist jtag
arcs15_slack = $(foreach mode,$(arcs15_modes),$(foreach check,hold_fast hold_slow setup_slow, \
	$(arcs15_dir)/slack/$(mode)_$(check).txt))

arcs-1-5:
	$(MAKE) --no-print-directory -j4 $(arcs15_dir)/compare_1_5.json

$(arcs15_dir)/top_1_3.spef: $(top13_results)/6_final.def flow/scripts/extract_parasitics.tcl
	mkdir -p $(@D)
	PLATFORM_DIR=$(eco_kit) EXTRACT_LEFS="$(eco_lefs)" EXTRACT_DEF=$< EXTRACT_SPEF=$@ \
		openroad -no_splash -exit flow/scripts/extract_parasitics.tcl > $(arcs15_dir)/extract.log 2>&1 \
		|| { tail -20 $(arcs15_dir)/extract.log; exit 1; }

# hold: the 1.3 top with the 1.0 partition's view at the corner
$(arcs15_dir)/slack/%.txt: $(arcs15_dir)/top_1_3.spef $(top13_results)/6_final.v \
		$(top_abstract)/redm_antenna_slow.lib $(top_abstract)/redm_antenna_fast.lib \
		flow/scripts_1_5/boundary_slack.tcl $(wildcard constraints/redm_top/*.sdc)
	mkdir -p $(@D)
	BOUNDARY_MODE=$(firstword $(subst _, ,$*)) BOUNDARY_CHECK=$(subst $(firstword $(subst _, ,$*))_,,$*) \
		BOUNDARY_FILE=$@ BOUNDARY_TOP_NETLIST=$(top13_results)/6_final.v BOUNDARY_TOP_SPEF=$< \
		BOUNDARY_PARTITION_LIB=$(top_abstract)/redm_antenna_$(lastword $(subst _, ,$*)).lib \
		FLAT_TOP_NETLIST=$(top13_results)/6_final.v FLAT_TOP_SPEF=$(top13_results)/6_final.spef \
		FLAT_PARTITION_NETLIST=$(antenna_results)/6_final.v FLAT_PARTITION_SPEF=$(antenna_results)/6_final.spef \
		FLAT_CLOCK_PERIOD=1.0 \
		sta -no_init -exit flow/scripts_1_5/boundary_slack.tcl > $(@:.txt=.log) 2>&1 \
		|| { tail -20 $(@:.txt=.log); exit 1; }
	test -s $@

$(arcs15_dir)/bounds.json: $(arcs15_slack) scripts/boundary_bounds.py
	python3 scripts/boundary_bounds.py --liberty $(top_abstract)/redm_antenna_slow.lib \
		$(top_abstract)/redm_antenna_fast.lib --slack $(arcs15_slack) --json $@ > $(@:.json=.txt)
	cat $(@:.json=.txt)

$(arcs15_dir)/compare_1_5.json: $(arcs15_dir)/bounds.json scripts/arc_compare.py \
		$(top_abstract)/redm_antenna_slow.lib $(top_abstract)/redm_antenna_fast.lib \
		$(t15_abstract)/redm_antenna_slow.lib $(t15_abstract)/redm_antenna_fast.lib
	python3 scripts/arc_compare.py --reference-slow $(top_abstract)/redm_antenna_slow.lib \
		--reference-fast $(top_abstract)/redm_antenna_fast.lib \
		--candidate-slow $(t15_abstract)/redm_antenna_slow.lib --candidate-fast $(t15_abstract)/redm_antenna_fast.lib \
		--bounds $< --json $@.part > $(@:.json=.txt) || { cat $(@:.json=.txt); exit 1; }
	mv $@.part $@
	cat $(@:.json=.txt)

# ---------------------------------------------------------------------------
# sign-off of both 1.5 levels, their drop on the all-macro MBIST workload,
# the project's checks and the release runs
.PHONY: signoff-antenna-1-5 signoff-antenna-1-5-mbist release-antenna-1-5 signoff-top-1-5 \
	signoff-top-1-5-mbist release-top-1-5 checks-top-1-5

signoff-antenna-1-5: route-antenna-1-5 arcs-1-5
	signoff run signoff/redm_antenna_1_5.toml --out build/signoff/antenna_1_5_full

signoff-antenna-1-5-mbist: route-antenna-1-5
	signoff run signoff/redm_antenna_1_5_mbist.toml --only lock,power,ir --out build/signoff/antenna_1_5_mbist

release-antenna-1-5: route-antenna-1-5
	signoff run signoff/redm_antenna_1_5.toml --release --out build/signoff/antenna_1_5_release

signoff-top-1-5: route-top-1-5
	signoff run signoff/redm_top_1_5.toml --out build/signoff/top_1_5_full

signoff-top-1-5-mbist: route-top-1-5
	signoff run signoff/redm_top_1_5_mbist.toml --only lock,power,ir --out build/signoff/top_1_5_mbist

release-top-1-5: route-top-1-5
	signoff run signoff/redm_top_1_5.toml --release --out build/signoff/top_1_5_release

# every check of the 1.3 top, on the 1.5 partition's netlist, parasitics,
# abstract and chains under the 1.3 top's own
checks-top-1-5: $(a15_scan_definition) $(t15_scan_definition) route-top-1-5
	$(MAKE) -k checks checks_folder=build/checks_1_5 \
		ANTENNA_NETLIST=$(a15_results)/6_final.v ANTENNA_SPEF=$(a15_results)/6_final.spef \
		TOP_NETLIST=$(t15_results)/6_final.v TOP_SPEF=$(t15_results)/6_final.spef \
		TOP_DEF=$(t15_results)/6_final.def PARTITION_LEF=$(t15_abstract)/redm_antenna.lef \
		ANTENNA_SCAN_DEFINITION=$(a15_scan_definition) TOP_SCAN_DEFINITION=$(t15_scan_definition) \
		bump_points=$(top12_dir)/reports/bump_points.txt

# the 1.1 GHz grade's partition of release 1.4 against its checksum, and
# every earlier layout
.PHONY: check-rebuilt-1-4 check-rebuilt-all-1-5
check-rebuilt-1-4:
	python3 scripts/check_rebuilt.py --name redm_antenna_1100 --def $(g11a_results)/6_final.def \
		--md5 f043b6121c530887781ed3562f257d5a

check-rebuilt-all-1-5: check-rebuilt-all check-rebuilt-1-4

# The 1.5 top's layout is the 1.3 top's, unchanged: a guard on the copy of
# make layout-top-1-5. Its DEF is held to the 1.3 top's checksum and its
# database to the 1.3 top's, byte for byte.
# $(call check_unchanged,DEF,database)
check_unchanged = python3 scripts/check_rebuilt.py --name redm_top-1.5 --def $1 --md5 $(top13_def_md5) \
	&& cmp $2 $(top13_results)/6_final.odb \
	&& echo "PASS redm_top-1.5: database equal to the 1.3 top's"

.PHONY: check-unchanged-top-1-5 check-unchanged-top-1-5-bad-input
check-unchanged-top-1-5: $(t15_results)/6_final.def $(t15_results)/6_final.odb
	$(call check_unchanged,$(t15_results)/6_final.def,$(t15_results)/6_final.odb)

# The guard on two bad inputs, each of which must fail it: a copy of the DEF
# with its first placed standard cell moved one site to the right (with the
# true database), and the true DEF with a database that differs in its last
# byte.
t15_bad = $(t15_dir)/unchanged_bad_input
check-unchanged-top-1-5-bad-input: $(t15_results)/6_final.def $(t15_results)/6_final.odb
	rm -rf $(t15_bad) && mkdir -p $(t15_bad)
	python3 scripts/bad_copy.py --move-first-cell $(t15_results)/6_final.def $(t15_bad)/moved.def
	python3 scripts/bad_copy.py --flip-last-byte $(t15_results)/6_final.odb $(t15_bad)/changed.odb
	if ( $(call check_unchanged,$(t15_bad)/moved.def,$(t15_results)/6_final.odb) ); then \
		echo "FAIL the guard passed a DEF with an instance moved"; exit 1; \
	else echo "PASS the guard failed on a DEF with an instance moved"; fi
	if ( $(call check_unchanged,$(t15_results)/6_final.def,$(t15_bad)/changed.odb) ); then \
		echo "FAIL the guard passed a database that differs"; exit 1; \
	else echo "PASS the guard failed on a database that differs"; fi

# placement picture of the 1.5 partition with its spare clusters
.PHONY: picture-antenna-1-5
picture-antenna-1-5: $(a15_results)/6_final.def
	$(PYTHON_EXE) scripts/spare_picture.py --def $< \
		$(foreach lef,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef, \
			--lef $(FLOW_HOME)/platforms/asap7/lef/$(lef)) --png doc/images/redm_antenna_1_5_spares.png --width 1600
