.PHONY: handoff-1-5 handoff-antenna-1-5 handoff-top-1-5 clean-handoff-1-5

h15a_handoff = $(handoff_dir)/$(a15)
h15t_handoff = $(handoff_dir)/$(t15)
h15_handoff_work = $(handoff_dir)/work/release_1_5
h15_corners = slow typical fast

# The 1.0 recipes name their scratch files after the design alone, which
# release 1.5 shares, so its views point them at a folder of their own.
$(h15a_handoff)/% $(h15t_handoff)/% $(h15_handoff_work)/%: handoff_work = $(h15_handoff_work)

# timing libraries of a corner
h15_corner_code = $(if $(filter slow,$(1)),SS,$(if $(filter typical,$(1)),TT,FF))
h15a_libs = $(call cell_libs,$(call h15_corner_code,$(1))) $(kit_libs)/fakeram_256x128.lib
h15t_libs = $(call cell_libs,$(call h15_corner_code,$(1))) $(kit_libs)/fakeram7_128x64.lib \
	$(kit_libs)/fakeram7_256x32.lib $(h15a_handoff)/redm_antenna_$(1).lib

h15a_handoff_files = $(addprefix $(h15a_handoff)/,redm_antenna.gds redm_antenna.lef redm_antenna.v \
	redm_antenna_pg.v $(foreach corner,$(h15_corners),redm_antenna_$(corner).lib redm_antenna_$(corner).spef) \
	$(foreach mode,$(antenna_modes),redm_antenna_$(mode).sdc) redm_antenna_spares.csv notes.txt)
h15t_handoff_files = $(addprefix $(h15t_handoff)/,redm_top.gds redm_top.lef redm_top.v \
	redm_top_pg.v $(foreach corner,$(h15_corners),redm_top_$(corner).lib redm_top_$(corner).spef) \
	$(foreach mode,$(top_modes),redm_top_$(mode).sdc) redm_top_spares.csv notes.txt)

# layout and netlists
$(h15a_handoff)/redm_antenna.gds: $(a15_results)/6_final.odb
	$(call routed_copy,$(a15_results)/6_final.gds)

$(h15a_handoff)/redm_antenna.v: $(a15_results)/6_final.odb
	$(call routed_copy,$(a15_results)/6_final.v)

$(h15t_handoff)/redm_top.gds: $(t15_results)/6_final.odb
	$(call routed_copy,$(t15_results)/6_final.gds)

$(h15t_handoff)/redm_top.v: $(t15_results)/6_final.odb
	$(call routed_copy,$(t15_results)/6_final.v)

# parasitics
h15t_extract_lefs = $(extract_lefs) $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram7_128x64.lef \
	fakeram7_256x32.lef) $(t15_abstract)/redm_antenna.lef

$(h15_handoff_work)/redm_antenna.spef: $(a15_results)/6_final.odb flow/scripts/extract_parasitics.tcl
	$(call extraction,$(a15_results),$(antenna_extract_lefs),redm_antenna)

$(h15_handoff_work)/redm_top.spef: $(t15_results)/6_final.odb flow/scripts/extract_parasitics.tcl
	$(call extraction,$(t15_results),$(h15t_extract_lefs),redm_top)

$(h15a_handoff)/redm_antenna_%.spef: $(h15_handoff_work)/redm_antenna.spef
	mkdir -p $(@D)
	cp $< $@

$(h15t_handoff)/redm_top_%.spef: $(h15_handoff_work)/redm_top.spef
	mkdir -p $(@D)
	cp $< $@

# abstracts
$(h15a_handoff)/redm_antenna.lef $(h15a_handoff)/redm_antenna_pg.v &: $(a15_results)/6_final.odb \
		flow/scripts/handoff_abstract.tcl
	$(call abstract,$(a15_results),$(h15a_handoff)/redm_antenna)

$(h15t_handoff)/redm_top.lef $(h15t_handoff)/redm_top_pg.v &: $(t15_results)/6_final.odb \
		$(h15a_handoff)/redm_antenna.lef flow/scripts/handoff_abstract.tcl flow/scripts/handoff_lef_edges.py
	cmp -s <(grep -v '^#' $(t15_abstract)/redm_antenna.lef) <(grep -v '^#' $(h15a_handoff)/redm_antenna.lef) \
		|| { echo "the top was laid out against $(t15_abstract)/redm_antenna.lef, which differs from the partition's"; exit 1; }
	$(call abstract,$(t15_results),$(h15t_handoff)/redm_top)
	python3 flow/scripts/handoff_lef_edges.py $(h15t_handoff)/redm_top.lef | tee $(handoff_work)/redm_top_edges.log

# timing models
$(h15a_handoff)/redm_antenna_%.lib: $(a15_results)/6_final.odb flow/scripts/handoff_liberty.tcl
	$(call timing_model,$(a15_results),$(call h15a_libs,$*))

$(h15t_handoff)/redm_top_%.lib: $(t15_results)/6_final.odb $(h15a_handoff)/redm_antenna_%.lib \
		flow/scripts/handoff_liberty.tcl
	$(call timing_model,$(t15_results),$(call h15t_libs,$*))

# mode constraints
$(h15a_handoff)/redm_antenna_%.sdc: constraints/redm_antenna/%.sdc constraints/redm_antenna/interface.sdc \
		$(a15_results)/6_final.odb flow/scripts/handoff_sdc.tcl flow/scripts/handoff_sdc_check.tcl
	$(call mode_sdc,$(a15_results),$(call h15a_libs,slow),$(call h15a_libs,fast))

$(h15t_handoff)/redm_top_%.sdc: constraints/redm_top/%.sdc constraints/redm_top/interface.sdc \
		$(t15_results)/6_final.odb $(foreach corner,slow fast,$(h15a_handoff)/redm_antenna_$(corner).lib) \
		flow/scripts/handoff_sdc.tcl flow/scripts/handoff_sdc_check.tcl
	$(call mode_sdc,$(t15_results),$(call h15t_libs,slow),$(call h15t_libs,fast))

# spare cells of both levels
$(h15a_handoff)/redm_antenna_spares.csv: build/$(a15)/spares/redm_antenna_spares.csv
	mkdir -p $(@D)
	cp $< $@

$(h15t_handoff)/redm_top_spares.csv: build/redm_top_1_3/spares/redm_top_spares.csv
	mkdir -p $(@D)
	cp $< $@

# scan-chain definitions (flow/release_1_5.mk)

# notes
# The 1.0 views' notes, with the source and the spare cells of release 1.5.
h15a_notes = $(subst (make route-antenna$(comma) build/redm_antenna/results/6_final.odb).,(make route-antenna-1-5$(comma) \
	build/redm_antenna_1_5/results/6_final.odb)$(comma) release 1.5: the 1.0 partition laid out afresh with spare \
	cells$(comma) whose list is redm_antenna_spares.csv$(comma) and with every pin$(comma) the outline and the \
	abstract of the 1.0 partition. The Liberty views are also written at the typical corner (TT$(comma) \
	0.70 V$(comma) 25 C)$(comma) which sign-off does not time.,$(antenna_notes))
h15t_notes = $(subst (make route-top$(comma) build/redm_top/results/6_final.odb),(make route-top-1-5$(comma) \
	build/redm_top_1_5/results/6_final.odb$(comma) release 1.5: the 1.3 top's layout unchanged$(comma) \
	with the 1.5 partitions merged into redm_top.gds; the partition's views are in the folder redm_antenna_1_5$(comma) \
	and redm_top_spares.csv lists the top's spare cells$(comma) those of release 1.3. The Liberty views are also \
	written at the typical corner (TT$(comma) 0.70 V$(comma) 25 C)$(comma) which sign-off does not time),$(top_notes))

$(h15a_handoff)/notes.txt: flow/handoff_1_5.mk
	mkdir -p $(@D)
	printf '%s\n' $(h15a_notes) > $@

$(h15t_handoff)/notes.txt: flow/handoff_1_5.mk
	mkdir -p $(@D)
	printf '%s\n' $(h15t_notes) > $@

# manifests
# Sign-off's extraction of each level comes from its full run, or else from
# its release run.
h15_signoff_parasitics = $(if $(wildcard build/signoff/$(1)_full/parasitics/SS.spef),build/signoff/$(1)_full/parasitics,build/signoff/$(1)_release/parasitics)
h15a_signoff_parasitics = $(call h15_signoff_parasitics,antenna_1_5)
h15t_signoff_parasitics = $(call h15_signoff_parasitics,top_1_5)

h15_view_from = $(or \
	$(if $(filter %.gds,$(3)),$(1)/6_final.gds$(if $(filter redm_top%,$(3)), build/$(a15)/results/6_final.gds)), \
	$(if $(filter %_pg.v %.lef,$(3)),$(1)/6_final.odb), \
	$(if $(filter %.v,$(3)),$(1)/6_final.v), \
	$(if $(filter %.spef,$(3)),$(1)/6_final.def flow/scripts/extract_parasitics.tcl), \
	$(if $(filter %.lib,$(3)),$(strip $(1)/6_final.odb $(1)/6_final.spef $(1)/6_final.sdc \
		$(if $(filter redm_top_%,$(3)),$(a15)/$(subst redm_top,redm_antenna,$(3))))), \
	$(if $(filter %.sdc,$(3)),constraints/$(if $(filter redm_top%,$(3)),redm_top,redm_antenna)/$(lastword $(subst _, ,$(3))) $(1)/6_final.odb), \
	$(if $(filter redm_top_spares.csv,$(3)),build/redm_top_1_3/results/6_final.def build/redm_top_1_3/edits/summary.json scripts/spare_plan.py), \
	$(if $(filter %.csv,$(3)),$(1)/6_final.def scripts/partition_spare_report.py), \
	flow/handoff_1_5.mk)

# $(call h15_manifest,level,run,files,signoff parasitics)
define h15_manifest
	python3 flow/scripts/handoff_manifest.py --out $(handoff_dir)/$(1)/manifest.txt --base $(handoff_dir) \
		--run $(2) build/$(1)/results/6_final.odb \
		$(foreach view,$(3),--file $(1)/$(notdir $(view)) $(2) \
			"$(call h15_view_from,build/$(1)/results,$(1),$(notdir $(view)))") \
		--extraction $(1) "$(extraction_step)" $(rc_rules) \
		$(foreach view,$(filter %.spef,$(3)),--spef-signoff $(1)/$(notdir $(view)) \
			$(4)/$(call h15_corner_code,$(lastword $(subst _, ,$(basename $(view))))).spef)
endef

handoff: handoff-1-5

handoff-1-5: handoff-antenna-1-5 handoff-top-1-5

handoff-antenna-1-5: $(h15a_handoff_files) $(a15_scan_definition) flow/scripts/handoff_manifest.py
	$(call h15_manifest,$(a15),route-antenna-1-5,$(h15a_handoff_files),$(h15a_signoff_parasitics)) \
		--file $(a15)/$(notdir $(a15_scan_definition)) route-antenna-1-5 "$(a15_chains)"

handoff-top-1-5: $(h15t_handoff_files) $(t15_scan_definition) $(t15_dir)/merge/merge_check.json \
		flow/scripts/handoff_manifest.py
	$(call h15_manifest,$(t15),route-top-1-5,$(h15t_handoff_files),$(h15t_signoff_parasitics)) \
		--run route-antenna-1-5 build/$(a15)/results/6_final.odb \
		--merged $(t15)/redm_top.gds build/$(a15)/results/6_final.gds $(t15_dir)/merge/merge_check.txt \
		--file $(t15)/$(notdir $(t15_scan_definition)) route-top-1-5 "$(t15_chains) $(a15_chains)"

# Other rules write into the same folders, so only these views are removed.
clean-handoff: clean-handoff-1-5

clean-handoff-1-5:
	rm -rf $(h15a_handoff_files) $(h15t_handoff_files) $(h15a_handoff)/manifest.txt $(h15t_handoff)/manifest.txt \
		$(h15_handoff_work)
