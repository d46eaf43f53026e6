.PHONY: handoff clean-handoff

handoff_dir = build/handoff
handoff_work = $(handoff_dir)/work
antenna_handoff = $(handoff_dir)/redm_antenna
top_handoff = $(handoff_dir)/redm_top
antenna_routed = $(call flow_results,redm_antenna)
top_routed = $(call flow_results,redm_top)
antenna_modes = func shift capture mbist
top_modes = func shift capture mbist jtag

# timing libraries of a corner
kit_libs = $(FLOW_HOME)/platforms/asap7/lib/NLDM
corner_code = $(if $(filter slow,$(1)),SS,FF)
cell_libs = $(foreach vt,LVT SLVT,$(foreach kind,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib,\
	$(kit_libs)/asap7sc7p5t_$(kind)))
antenna_libs = $(call cell_libs,$(call corner_code,$(1))) $(kit_libs)/fakeram_256x128.lib
top_libs = $(call cell_libs,$(call corner_code,$(1))) $(kit_libs)/fakeram7_128x64.lib $(kit_libs)/fakeram7_256x32.lib \
	$(antenna_handoff)/redm_antenna_$(1).lib

antenna_handoff_files = $(addprefix $(antenna_handoff)/,redm_antenna.gds redm_antenna.lef redm_antenna.v \
	redm_antenna_pg.v $(foreach corner,slow fast,redm_antenna_$(corner).lib redm_antenna_$(corner).spef) \
	$(foreach mode,$(antenna_modes),redm_antenna_$(mode).sdc) notes.txt)
top_handoff_files = $(addprefix $(top_handoff)/,redm_top.gds redm_top.lef redm_top.v \
	redm_top_pg.v $(foreach corner,slow fast,redm_top_$(corner).lib redm_top_$(corner).spef) \
	$(foreach mode,$(top_modes),redm_top_$(mode).sdc) notes.txt)

# a session on a routed level: $(call handoff_session,results) VARIABLES $(call odb_script,...)
handoff_session = HANDOFF_DATABASE=$(1)/6_final.odb HANDOFF_SPEF=$(1)/6_final.spef HANDOFF_WORK=$(handoff_work) \
	HANDOFF_THREADS=$(THREADS)

# Each view depends on the routed database alone, which no rule here makes, so
# the views follow whatever layout is in build/ and never start the flow. The
# other files of the run must not be older than that database.
routed_current = test ! $(dir $(1))6_final.odb -nt $(1) || { echo "$(1) is older than its database"; exit 1; }

# copies of the flow's files: $(call routed_copy,file)
define routed_copy
	mkdir -p $(@D)
	$(call routed_current,$(1))
	cp $(1) $@
endef

$(antenna_handoff)/redm_antenna.gds: $(antenna_routed)/6_final.odb
	$(call routed_copy,$(antenna_routed)/6_final.gds)

$(antenna_handoff)/redm_antenna.v: $(antenna_routed)/6_final.odb
	$(call routed_copy,$(antenna_routed)/6_final.v)

# The top's GDS is the flow's merge, with the partitions and SRAM macros in it.
$(top_handoff)/redm_top.gds: $(top_routed)/6_final.odb
	$(call routed_copy,$(top_routed)/6_final.gds)

$(top_handoff)/redm_top.v: $(top_routed)/6_final.odb
	$(call routed_copy,$(top_routed)/6_final.v)

# parasitics
# The routed layout is extracted again by the open extractor with the
# platform's rules and cut resistances, as sign-off extracts it, so the files
# are the parasitics that sign-off timed. The flow's own extraction read the
# 1.0 top's hold 2.2 ps kinder. The kit's rules hold a single model, so one
# extraction serves the slow and the fast corner alike.
rc_rules = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
extract_lefs = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef)
antenna_extract_lefs = $(extract_lefs) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
top_extract_lefs = $(extract_lefs) $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram7_128x64.lef fakeram7_256x32.lef) \
	$(top_partition_lef)

# $(call extraction,results,lefs,name)
define extraction
	mkdir -p $(handoff_work)
	test "$$(grep -c '^DensityModel' $(rc_rules))" = 1 \
		|| { echo "$(rc_rules) does not hold exactly one extraction model"; exit 1; }
	$(call routed_current,$(1)/6_final.def)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 EXTRACT_LEFS="$(2)" EXTRACT_DEF=$(1)/6_final.def \
		EXTRACT_SPEF=$(handoff_work)/$(3).spef openroad -no_splash -exit flow/scripts/extract_parasitics.tcl \
		> $(handoff_work)/$(3)_extract.log 2>&1 || { tail -20 $(handoff_work)/$(3)_extract.log; exit 1; }
endef

$(handoff_work)/redm_antenna.spef: $(antenna_routed)/6_final.odb flow/scripts/extract_parasitics.tcl
	$(call extraction,$(antenna_routed),$(antenna_extract_lefs),redm_antenna)

$(handoff_work)/redm_top.spef: $(top_routed)/6_final.odb flow/scripts/extract_parasitics.tcl
	$(call extraction,$(top_routed),$(top_extract_lefs),redm_top)

$(antenna_handoff)/redm_antenna_%.spef: $(handoff_work)/redm_antenna.spef
	mkdir -p $(@D)
	cp $< $@

$(top_handoff)/redm_top_%.spef: $(handoff_work)/redm_top.spef
	mkdir -p $(@D)
	cp $< $@

# LEF abstract and the netlist with supply pins
define abstract
	mkdir -p $(@D) $(handoff_work)
	$(call handoff_session,$(1)) HANDOFF_LEF=$(2).lef HANDOFF_SUPPLY_NETLIST=$(2)_pg.v \
		$(call odb_script,flow/scripts/handoff_abstract.tcl,$(handoff_work)/$(notdir $(2))_abstract.log)
endef

$(antenna_handoff)/redm_antenna.lef $(antenna_handoff)/redm_antenna_pg.v &: $(antenna_routed)/6_final.odb \
		flow/scripts/handoff_abstract.tcl
	$(call abstract,$(antenna_routed),$(antenna_handoff)/redm_antenna)

# The top's LEF is the block as the modem places it, so its pins are held to
# the edges of the specification. The top must have been laid out against the
# partition abstract that is handed off, or its views would not match.
top_partition_lef = build/redm_top/abstract/redm_antenna.lef

$(top_handoff)/redm_top.lef $(top_handoff)/redm_top_pg.v &: $(top_routed)/6_final.odb \
		$(antenna_handoff)/redm_antenna.lef flow/scripts/handoff_abstract.tcl flow/scripts/handoff_lef_edges.py
	cmp -s <(grep -v '^#' $(top_partition_lef)) <(grep -v '^#' $(antenna_handoff)/redm_antenna.lef) \
		|| { echo "the top was laid out against $(top_partition_lef), which differs from the partition's"; exit 1; }
	$(call abstract,$(top_routed),$(top_handoff)/redm_top)
	python3 flow/scripts/handoff_lef_edges.py $(top_handoff)/redm_top.lef | tee $(handoff_work)/redm_top_edges.log

# timing models, one corner a session: $(call timing_model,results,libraries)
define timing_model
	mkdir -p $(@D) $(handoff_work)
	$(call routed_current,$(1)/6_final.sdc)
	$(call routed_current,$(1)/6_final.spef)
	$(call handoff_session,$(1)) HANDOFF_CORNER=$* HANDOFF_LIBERTY_FILES="$(2)" HANDOFF_SDC=$(1)/6_final.sdc \
		HANDOFF_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl HANDOFF_LIBERTY=$@ \
		$(call odb_script,flow/scripts/handoff_liberty.tcl,$(handoff_work)/$(notdir $@).log)
	test -s $@
endef

$(antenna_handoff)/redm_antenna_%.lib: $(antenna_routed)/6_final.odb flow/scripts/handoff_liberty.tcl
	$(call timing_model,$(antenna_routed),$(call antenna_libs,$*))

$(top_handoff)/redm_top_%.lib: $(top_routed)/6_final.odb $(antenna_handoff)/redm_antenna_%.lib \
		flow/scripts/handoff_liberty.tcl
	$(call timing_model,$(top_routed),$(call top_libs,$*))

# sign-off constraints of each mode, standing alone
# A second session reads the resolved file away from the checkout, and its
# constraints as written must equal those of the mode's own file.
define mode_sdc
	mkdir -p $(@D) $(handoff_work)
	$(call routed_current,$(1)/6_final.spef)
	$(call handoff_session,$(1)) HANDOFF_SLOW_LIBERTY_FILES="$(2)" HANDOFF_FAST_LIBERTY_FILES="$(3)" \
		HANDOFF_MODE_SDC=$< HANDOFF_MODE_OUT=$@ \
		$(call odb_script,flow/scripts/handoff_sdc.tcl,$(handoff_work)/$(notdir $@).log)
	$(call handoff_session,$(1)) HANDOFF_SLOW_LIBERTY_FILES="$(2)" HANDOFF_FAST_LIBERTY_FILES="$(3)" \
		HANDOFF_MODE_OUT=$@ \
		$(call odb_script,flow/scripts/handoff_sdc_check.tcl,$(handoff_work)/$(notdir $@).check.log)
	diff <(grep -v '^#' $(handoff_work)/$(basename $(notdir $@))_read.sdc) \
		<(grep -v '^#' $(handoff_work)/$(basename $(notdir $@))_alone.sdc) > $(handoff_work)/$(notdir $@).diff \
		|| { echo "$@ reads differently from $<"; head $(handoff_work)/$(notdir $@).diff; exit 1; }
endef

$(antenna_handoff)/redm_antenna_%.sdc: constraints/redm_antenna/%.sdc constraints/redm_antenna/interface.sdc \
		$(antenna_routed)/6_final.odb flow/scripts/handoff_sdc.tcl flow/scripts/handoff_sdc_check.tcl
	$(call mode_sdc,$(antenna_routed),$(call antenna_libs,slow),$(call antenna_libs,fast))

$(top_handoff)/redm_top_%.sdc: constraints/redm_top/%.sdc constraints/redm_top/interface.sdc \
		$(top_routed)/6_final.odb $(foreach corner,slow fast,$(antenna_handoff)/redm_antenna_$(corner).lib) \
		flow/scripts/handoff_sdc.tcl flow/scripts/handoff_sdc_check.tcl
	$(call mode_sdc,$(top_routed),$(call top_libs,slow),$(call top_libs,fast))

# notes
antenna_notes = \
	"Hand-off views of the partition redm_antenna, from its routed database" \
	"(make route-antenna, build/redm_antenna/results/6_final.odb)." \
	"" \
	"Times are in ps and capacitances in fF. The Liberty views are written at" \
	"the slow corner (SS, 0.63 V, 100 C) and at the fast corner (FF), each in a" \
	"session with that corner alone and from the flow's constraints without" \
	"driving cells, so that their clock-to-output equals that of flat timing." \
	"Their delay arcs leave out the on-chip variation derates, which the" \
	"reader applies through the SDC files, and their setup and hold arcs" \
	"contain them. Both SPEF files are one extraction of the routed layout" \
	"by the open extractor, made as sign-off makes its own, since the kit" \
	"has a single extraction model. The Liberty views were timed with the" \
	"flow's extraction. Each SDC file is one sign-off mode with" \
	"its sourced files resolved. Its port delays count from the register" \
	"nearest the mean clock arrival at both corners, whereas sign-off picks" \
	"that register at each corner apart." \
	"" \
	"The fakeram_256x128 macros have typical timing only and carry twice the" \
	"derate of the cells. Every figure that rests on their arcs, in the" \
	"Liberty views and in timing read from these files, is an estimate."

top_notes = \
	"Hand-off views of the hard block redm_top, from its routed database" \
	"(make route-top, build/redm_top/results/6_final.odb). redm_top.gds" \
	"contains the four partitions and the SRAM macros. The netlists" \
	"instantiate redm_antenna, whose netlists are in the partition's folder." \
	"" \
	"Times are in ps and capacitances in fF. The Liberty views are written at" \
	"the slow corner (SS, 0.63 V, 100 C) and at the fast corner (FF), each in a" \
	"session with that corner alone, the partition's Liberty of the same" \
	"corner and the flow's constraints without driving cells, so that their" \
	"clock-to-output equals that of flat timing. Their delay arcs leave out" \
	"the on-chip variation derates, which the reader applies through the SDC" \
	"files, and their setup and hold arcs contain them. Both SPEF files are" \
	"one extraction of the top's nets by the open extractor, made as sign-off" \
	"makes its own, since the kit has a single extraction model. The Liberty" \
	"views were timed with the flow's extraction, which read the 1.0 top's" \
	"hold at the fast corner 2.2 ps kinder. Each SDC file is one sign-off" \
	"mode with its sourced files" \
	"resolved. Its port delays count from the register nearest the mean clock" \
	"arrival at both corners, whereas sign-off picks that register at each" \
	"corner apart. The LEF pins are checked against the edges that the" \
	"specification gives, with clk at the south-west corner." \
	"" \
	"The fakeram7_128x64 and fakeram7_256x32 macros of the top and the" \
	"fakeram_256x128 macros of the partitions have typical timing only and" \
	"carry twice the derate of the cells. Every figure that rests on their" \
	"arcs, in the Liberty views and in timing read from these files, is an" \
	"estimate."

$(antenna_handoff)/notes.txt: flow/handoff.mk
	mkdir -p $(@D)
	printf '%s\n' $(antenna_notes) > $@

$(top_handoff)/notes.txt: flow/handoff.mk
	mkdir -p $(@D)
	printf '%s\n' $(top_notes) > $@

# manifest
# It is written afresh on every call, since the commit may have moved. Each
# view names the files of the routed level that it is made from.
view_from = $(or \
	$(if $(filter %.gds,$(3)),$(1)/6_final.gds), \
	$(if $(filter %_pg.v %.lef,$(3)),$(1)/6_final.odb), \
	$(if $(filter %.v,$(3)),$(1)/6_final.v), \
	$(if $(filter %.spef,$(3)),$(1)/6_final.def flow/scripts/extract_parasitics.tcl), \
	$(if $(filter %.lib,$(3)),$(strip $(1)/6_final.odb $(1)/6_final.spef $(1)/6_final.sdc \
		$(if $(filter redm_top,$(2)),redm_antenna/$(subst redm_top,redm_antenna,$(3))))), \
	$(if $(filter %.sdc,$(3)),constraints/$(2)/$(patsubst $(2)_%,%,$(3)) $(1)/6_final.odb), \
	flow/handoff.mk)
view_arguments = $(foreach view,$(3),--file $(2)/$(notdir $(view)) $(1) \
	"$(call view_from,build/$(2)/results,$(2),$(notdir $(view)))")

# release 1.1: the top's views from the database of the slot-stop ECO, made
# by the rules of the 1.0 top
eco_handoff = $(handoff_dir)/redm_top_1_1
eco_routed = $(call flow_results,eco)
eco_handoff_files = $(subst $(top_handoff)/,$(eco_handoff)/,$(top_handoff_files))

$(eco_handoff)/redm_top.gds: $(eco_routed)/6_final.odb
	$(call routed_copy,$(eco_routed)/6_final.gds)

$(eco_handoff)/redm_top.v: $(eco_routed)/6_final.odb
	$(call routed_copy,$(eco_routed)/6_final.v)

$(handoff_work)/redm_top_1_1.spef: $(eco_routed)/6_final.odb flow/scripts/extract_parasitics.tcl
	$(call extraction,$(eco_routed),$(top_extract_lefs),redm_top_1_1)

$(eco_handoff)/redm_top_%.spef: $(handoff_work)/redm_top_1_1.spef
	mkdir -p $(@D)
	cp $< $@

$(eco_handoff)/redm_top.lef $(eco_handoff)/redm_top_pg.v &: $(eco_routed)/6_final.odb \
		$(antenna_handoff)/redm_antenna.lef flow/scripts/handoff_abstract.tcl flow/scripts/handoff_lef_edges.py
	cmp -s <(grep -v '^#' $(top_partition_lef)) <(grep -v '^#' $(antenna_handoff)/redm_antenna.lef) \
		|| { echo "the top was laid out against $(top_partition_lef), which differs from the partition's"; exit 1; }
	$(call abstract,$(eco_routed),$(eco_handoff)/redm_top)
	python3 flow/scripts/handoff_lef_edges.py $(eco_handoff)/redm_top.lef | tee $(handoff_work)/redm_top_1_1_edges.log

$(eco_handoff)/redm_top_%.lib: $(eco_routed)/6_final.odb $(antenna_handoff)/redm_antenna_%.lib \
		flow/scripts/handoff_liberty.tcl
	$(call timing_model,$(eco_routed),$(call top_libs,$*))

$(eco_handoff)/redm_top_%.sdc: constraints/redm_top/%.sdc constraints/redm_top/interface.sdc \
		$(eco_routed)/6_final.odb $(foreach corner,slow fast,$(antenna_handoff)/redm_antenna_$(corner).lib) \
		flow/scripts/handoff_sdc.tcl flow/scripts/handoff_sdc_check.tcl
	$(call mode_sdc,$(eco_routed),$(call top_libs,slow),$(call top_libs,fast))

$(eco_handoff)/notes.txt: flow/handoff.mk
	mkdir -p $(@D)
	printf '%s\n' $(subst (make route-top$(comma) build/redm_top/results/6_final.odb),(make route-eco$(comma) \
		build/eco/results/6_final.odb$(comma) release 1.1 with the slot stop),$(top_notes)) > $@

$(eco_handoff)/redm_top_scan.json: build/handoff/eco/redm_top_scan.json
	mkdir -p $(@D)
	cp $< $@

# release 1.2: the top's views from the new base with spare cells, made by the
# rules of the 1.0 top, with the list of spare cells
top12_handoff = $(handoff_dir)/redm_top_1_2
top12_routed = $(call flow_results,redm_top_1_2)
top12_handoff_files = $(subst $(top_handoff)/,$(top12_handoff)/,$(top_handoff_files)) \
	$(top12_handoff)/redm_top_spares.csv

$(top12_handoff)/redm_top.gds: $(top12_routed)/6_final.odb
	$(call routed_copy,$(top12_routed)/6_final.gds)

$(top12_handoff)/redm_top.v: $(top12_routed)/6_final.odb
	$(call routed_copy,$(top12_routed)/6_final.v)

$(handoff_work)/redm_top_1_2.spef: $(top12_routed)/6_final.odb flow/scripts/extract_parasitics.tcl
	$(call extraction,$(top12_routed),$(top_extract_lefs),redm_top_1_2)

$(top12_handoff)/redm_top_%.spef: $(handoff_work)/redm_top_1_2.spef
	mkdir -p $(@D)
	cp $< $@

$(top12_handoff)/redm_top.lef $(top12_handoff)/redm_top_pg.v &: $(top12_routed)/6_final.odb \
		$(antenna_handoff)/redm_antenna.lef flow/scripts/handoff_abstract.tcl flow/scripts/handoff_lef_edges.py
	cmp -s <(grep -v '^#' $(top_partition_lef)) <(grep -v '^#' $(antenna_handoff)/redm_antenna.lef) \
		|| { echo "the top was laid out against $(top_partition_lef), which differs from the partition's"; exit 1; }
	$(call abstract,$(top12_routed),$(top12_handoff)/redm_top)
	python3 flow/scripts/handoff_lef_edges.py $(top12_handoff)/redm_top.lef | tee $(handoff_work)/redm_top_1_2_edges.log

$(top12_handoff)/redm_top_%.lib: $(top12_routed)/6_final.odb $(antenna_handoff)/redm_antenna_%.lib \
		flow/scripts/handoff_liberty.tcl
	$(call timing_model,$(top12_routed),$(call top_libs,$*))

$(top12_handoff)/redm_top_%.sdc: constraints/redm_top/%.sdc constraints/redm_top/interface.sdc \
		$(top12_routed)/6_final.odb $(foreach corner,slow fast,$(antenna_handoff)/redm_antenna_$(corner).lib) \
		flow/scripts/handoff_sdc.tcl flow/scripts/handoff_sdc_check.tcl
	$(call mode_sdc,$(top12_routed),$(call top_libs,slow),$(call top_libs,fast))

$(top12_handoff)/notes.txt: flow/handoff.mk
	mkdir -p $(@D)
	printf '%s\n' $(subst (make route-top$(comma) build/redm_top/results/6_final.odb),(make route-top-1-2$(comma) \
		build/redm_top_1_2/results/6_final.odb$(comma) release 1.2 with spare cells),$(top_notes)) > $@

$(top12_handoff)/redm_top_spares.csv: build/redm_top_1_2/spares/redm_top_spares.csv
	mkdir -p $(@D)
	cp $< $@

# release 1.3: the views of the 1.2 top changed through its spares, with the
# spare list marking the taken spares and the list of the changed masks
top13_handoff = $(handoff_dir)/redm_top_1_3
top13_routed = $(call flow_results,redm_top_1_3)
top13_handoff_files = $(subst $(top_handoff)/,$(top13_handoff)/,$(top_handoff_files)) \
	$(top13_handoff)/redm_top_spares.csv $(top13_handoff)/redm_top_masks.txt

$(top13_handoff)/redm_top.gds: $(top13_routed)/6_final.odb
	$(call routed_copy,$(top13_routed)/6_final.gds)

$(top13_handoff)/redm_top.v: $(top13_routed)/6_final.odb
	$(call routed_copy,$(top13_routed)/6_final.v)

$(handoff_work)/redm_top_1_3.spef: $(top13_routed)/6_final.odb flow/scripts/extract_parasitics.tcl
	$(call extraction,$(top13_routed),$(top_extract_lefs),redm_top_1_3)

$(top13_handoff)/redm_top_%.spef: $(handoff_work)/redm_top_1_3.spef
	mkdir -p $(@D)
	cp $< $@

$(top13_handoff)/redm_top.lef $(top13_handoff)/redm_top_pg.v &: $(top13_routed)/6_final.odb \
		$(antenna_handoff)/redm_antenna.lef flow/scripts/handoff_abstract.tcl flow/scripts/handoff_lef_edges.py
	cmp -s <(grep -v '^#' $(top_partition_lef)) <(grep -v '^#' $(antenna_handoff)/redm_antenna.lef) \
		|| { echo "the top was laid out against $(top_partition_lef), which differs from the partition's"; exit 1; }
	$(call abstract,$(top13_routed),$(top13_handoff)/redm_top)
	python3 flow/scripts/handoff_lef_edges.py $(top13_handoff)/redm_top.lef | tee $(handoff_work)/redm_top_1_3_edges.log

$(top13_handoff)/redm_top_%.lib: $(top13_routed)/6_final.odb $(antenna_handoff)/redm_antenna_%.lib \
		flow/scripts/handoff_liberty.tcl
	$(call timing_model,$(top13_routed),$(call top_libs,$*))

$(top13_handoff)/redm_top_%.sdc: constraints/redm_top/%.sdc constraints/redm_top/interface.sdc \
		$(top13_routed)/6_final.odb $(foreach corner,slow fast,$(antenna_handoff)/redm_antenna_$(corner).lib) \
		flow/scripts/handoff_sdc.tcl flow/scripts/handoff_sdc_check.tcl
	$(call mode_sdc,$(top13_routed),$(call top_libs,slow),$(call top_libs,fast))

$(top13_handoff)/notes.txt: flow/handoff.mk
	mkdir -p $(@D)
	printf '%s\n' $(subst (make route-top$(comma) build/redm_top/results/6_final.odb),(make route-top-1-3$(comma) \
		build/redm_top_1_3/results/6_final.odb$(comma) release 1.3 with the NUM_RB write guard through spare cells),$(top_notes)) > $@

$(top13_handoff)/redm_top_spares.csv: build/redm_top_1_3/spares/redm_top_spares.csv
	mkdir -p $(@D)
	cp $< $@

$(top13_handoff)/redm_top_masks.txt: build/redm_top_1_3/masks/mask_diff.json
	mkdir -p $(@D)
	cp build/redm_top_1_3/masks/mask_diff.txt $@

# Sign-off's extraction of the ECO's layout comes from its full run, or, where
# that was not made (release 1.2), from the run of make check-rebuilt.
eco_signoff_parasitics = $(if $(wildcard build/signoff/eco_full/parasitics/SS.spef),build/signoff/eco_full/parasitics,build/signoff/eco_rebuilt/parasitics)

# The 1.2 top's sign-off extraction comes from its full run, or, where that
# was not made (release 1.3 signs off the 1.3 top), from a run of sign-off's
# extraction alone.
top12_signoff_parasitics = $(if $(wildcard build/signoff/top_1_2_full/parasitics/SS.spef),build/signoff/top_1_2_full/parasitics,build/signoff/top_1_2_rebuilt/parasitics)

build/signoff/top_1_2_rebuilt/parasitics/SS.spef: $(top12_routed)/6_final.odb
	signoff run signoff/redm_top_1_2.toml --only parasitics --out build/signoff/top_1_2_rebuilt

# The 1.3 top's sign-off extraction comes from its full run, or else from
# its release run.
top13_signoff_parasitics = $(if $(wildcard build/signoff/top_1_3_full/parasitics/SS.spef),build/signoff/top_1_3_full/parasitics,build/signoff/top_1_3_release/parasitics)

extraction_step = the open extractor on the routed DEF, flow/scripts/extract_parasitics.tcl, as sign-off extracts

# The scan-chain definitions come from the chains traced in the routed
# databases (scripts/checks.mk).
handoff: $(antenna_handoff_files) $(top_handoff_files) $(antenna_scan_definition) $(top_scan_definition) \
		$(eco_handoff_files) $(eco_handoff)/redm_top_scan.json $(top12_handoff_files) $(top12_handoff)/redm_top_scan.json \
		$(top13_handoff_files) $(top13_handoff)/redm_top_scan.json $(top12_signoff_parasitics)/SS.spef \
		flow/scripts/handoff_manifest.py
	python3 flow/scripts/handoff_manifest.py --out $(handoff_dir)/manifest.txt --base $(handoff_dir) \
		--run route-antenna build/redm_antenna/results/6_final.odb \
		--run route-top build/redm_top/results/6_final.odb --folder redm_antenna --folder redm_top \
		--file redm_antenna/$(notdir $(antenna_scan_definition)) route-antenna "$(antenna_chains)" \
		--file redm_top/$(notdir $(top_scan_definition)) route-top "$(top_chains) $(antenna_chains)" \
		$(call view_arguments,route-antenna,redm_antenna,$(antenna_handoff_files)) \
		$(call view_arguments,route-top,redm_top,$(top_handoff_files)) \
		--extraction redm_antenna "$(extraction_step)" $(rc_rules) --extraction redm_top "$(extraction_step)" $(rc_rules) \
		$(foreach corner,slow fast,--spef-signoff redm_antenna/redm_antenna_$(corner).spef \
			build/signoff/antenna_full/parasitics/$(call corner_code,$(corner)).spef \
			--spef-signoff redm_top/redm_top_$(corner).spef build/signoff/top_full/parasitics/$(call corner_code,$(corner)).spef)
	python3 flow/scripts/handoff_manifest.py --out $(eco_handoff)/manifest.txt --base $(handoff_dir) \
		--run route-eco build/eco/results/6_final.odb --folder redm_top_1_1 \
		--file redm_top_1_1/redm_top_scan.json route-eco "$(eco_chains) $(antenna_chains)" \
		$(foreach view,$(eco_handoff_files),--file redm_top_1_1/$(notdir $(view)) route-eco \
			"$(call view_from,build/eco/results,redm_top,$(notdir $(view)))") \
		--extraction redm_top_1_1 "$(extraction_step)" $(rc_rules) \
		$(foreach corner,slow fast,--spef-signoff redm_top_1_1/redm_top_$(corner).spef \
			$(eco_signoff_parasitics)/$(call corner_code,$(corner)).spef)
	python3 flow/scripts/handoff_manifest.py --out $(top12_handoff)/manifest.txt --base $(handoff_dir) \
		--run route-top-1-2 build/redm_top_1_2/results/6_final.odb --folder redm_top_1_2 \
		--file redm_top_1_2/redm_top_scan.json route-top-1-2 "$(top12_chains) $(antenna_chains)" \
		--file redm_top_1_2/redm_top_spares.csv route-top-1-2 "build/redm_top_1_2/results/6_final.def scripts/spare_plan.py" \
		$(foreach view,$(filter-out %.csv,$(top12_handoff_files)),--file redm_top_1_2/$(notdir $(view)) route-top-1-2 \
			"$(call view_from,build/redm_top_1_2/results,redm_top,$(notdir $(view)))") \
		--extraction redm_top_1_2 "$(extraction_step)" $(rc_rules) \
		$(foreach corner,slow fast,--spef-signoff redm_top_1_2/redm_top_$(corner).spef \
			$(top12_signoff_parasitics)/$(call corner_code,$(corner)).spef)
	python3 flow/scripts/handoff_manifest.py --out $(top13_handoff)/manifest.txt --base $(handoff_dir) \
		--run route-top-1-3 build/redm_top_1_3/results/6_final.odb --folder redm_top_1_3 \
		--file redm_top_1_3/redm_top_scan.json route-top-1-3 "$(top13_chains) $(antenna_chains)" \
		--file redm_top_1_3/redm_top_spares.csv route-top-1-3 \
			"build/redm_top_1_3/results/6_final.def build/redm_top_1_3/edits/summary.json scripts/spare_plan.py" \
		--file redm_top_1_3/redm_top_masks.txt route-top-1-3 \
			"build/redm_top_1_2/results/6_final.gds build/redm_top_1_3/results/6_final.gds scripts/gds_mask_diff.py" \
		$(foreach view,$(filter-out %.csv %_masks.txt,$(top13_handoff_files)),--file redm_top_1_3/$(notdir $(view)) \
			route-top-1-3 "$(call view_from,build/redm_top_1_3/results,redm_top,$(notdir $(view)))") \
		--extraction redm_top_1_3 "$(extraction_step)" $(rc_rules) \
		$(foreach corner,slow fast,--spef-signoff redm_top_1_3/redm_top_$(corner).spef \
			$(top13_signoff_parasitics)/$(call corner_code,$(corner)).spef)

# Other rules write into the same folders, so only these views are removed.
clean-handoff:
	rm -rf $(antenna_handoff_files) $(top_handoff_files) $(eco_handoff_files) $(top12_handoff_files) \
		$(top13_handoff_files) $(handoff_dir)/manifest.txt $(eco_handoff)/manifest.txt \
		$(top12_handoff)/manifest.txt $(top13_handoff)/manifest.txt $(handoff_work)
