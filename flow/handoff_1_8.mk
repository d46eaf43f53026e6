.PHONY: handoff-1-8 handoff-top-1-8 handoff-top-1100-1-8 merge-check-top-1-8 clean-handoff-1-8

h18t_handoff = $(handoff_dir)/$(top18)
h18_handoff_work = $(handoff_dir)/work/release_1_8
h18_corners = slow typical fast

# The 1.0 recipes name their scratch files after the design alone, which
# release 1.8 shares, so its views point them at a folder of their own.
$(h18t_handoff)/% $(h18_handoff_work)/%: handoff_work = $(h18_handoff_work)

# timing libraries of a corner, with the 1.5 partition's handed-off views
h18t_libs = $(call cell_libs,$(call h15_corner_code,$(1))) $(kit_libs)/fakeram7_128x64.lib \
	$(kit_libs)/fakeram7_256x32.lib $(h15a_handoff)/redm_antenna_$(1).lib

h18t_handoff_files = $(addprefix $(h18t_handoff)/,redm_top.gds redm_top.lef redm_top.v \
	redm_top_pg.v $(foreach corner,$(h18_corners),redm_top_$(corner).lib redm_top_$(corner).spef) \
	$(foreach mode,$(top_modes),redm_top_$(mode).sdc) redm_top_spares.csv redm_top_masks.txt notes.txt)

# layout and netlist
$(h18t_handoff)/redm_top.gds: $(top18_results)/6_final.odb
	$(call routed_copy,$(top18_results)/6_final.gds)

$(h18t_handoff)/redm_top.v: $(top18_results)/6_final.odb
	$(call routed_copy,$(top18_results)/6_final.v)

# parasitics
h18t_extract_lefs = $(extract_lefs) $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram7_128x64.lef \
	fakeram7_256x32.lef) $(t15_abstract)/redm_antenna.lef

$(h18_handoff_work)/redm_top.spef: $(top18_results)/6_final.odb flow/scripts/extract_parasitics.tcl
	$(call extraction,$(top18_results),$(h18t_extract_lefs),redm_top)

$(h18t_handoff)/redm_top_%.spef: $(h18_handoff_work)/redm_top.spef
	mkdir -p $(@D)
	cp $< $@

# abstract, against the 1.5 partition's handed-off LEF
$(h18t_handoff)/redm_top.lef $(h18t_handoff)/redm_top_pg.v &: $(top18_results)/6_final.odb \
		$(h15a_handoff)/redm_antenna.lef flow/scripts/handoff_abstract.tcl flow/scripts/handoff_lef_edges.py
	cmp -s <(grep -v '^#' $(t15_abstract)/redm_antenna.lef) <(grep -v '^#' $(h15a_handoff)/redm_antenna.lef) \
		|| { echo "the top was laid out against $(t15_abstract)/redm_antenna.lef, which differs from the partition's"; exit 1; }
	$(call abstract,$(top18_results),$(h18t_handoff)/redm_top)
	python3 flow/scripts/handoff_lef_edges.py $(h18t_handoff)/redm_top.lef | tee $(handoff_work)/redm_top_edges.log

# timing models
$(h18t_handoff)/redm_top_%.lib: $(top18_results)/6_final.odb $(h15a_handoff)/redm_antenna_%.lib \
		flow/scripts/handoff_liberty.tcl
	$(call timing_model,$(top18_results),$(call h18t_libs,$*))

# mode constraints
$(h18t_handoff)/redm_top_%.sdc: constraints/redm_top/%.sdc constraints/redm_top/interface.sdc \
		$(top18_results)/6_final.odb $(foreach corner,slow fast,$(h15a_handoff)/redm_antenna_$(corner).lib) \
		flow/scripts/handoff_sdc.tcl flow/scripts/handoff_sdc_check.tcl
	$(call mode_sdc,$(top18_results),$(call h18t_libs,slow),$(call h18t_libs,fast))

# spare cells of the top
$(h18t_handoff)/redm_top_spares.csv: $(top18_spares)/redm_top_spares.csv
	mkdir -p $(@D)
	cp $< $@

# the masks that the change makes again
$(h18t_handoff)/redm_top_masks.txt: $(top18_masks)/mask_diff.json
	mkdir -p $(@D)
	cp $(top18_masks)/mask_diff.txt $@

# scan-chain definition (flow/redm_top_1_8/top_1_8.mk)

# notes
h18t_notes = $(subst (make route-top$(comma) build/redm_top/results/6_final.odb),(make route-top-1-8$(comma) \
	build/redm_top_1_8/results/6_final.odb$(comma) release 1.8: the 1.7 top changed in metal alone \
	for the MBIST status mend$(comma) with the pins$(comma) pin order and outline of the 1.3 top and the 1.5 partitions merged into redm_top.gds; \
	the partition's views are in the folder redm_antenna_1_5$(comma) and redm_top_spares.csv lists the top's spare \
	cells with the ones the changes took marked. The Liberty views are also written at the typical corner (TT$(comma) 0.70 V$(comma) 25 C)$(comma) \
	which sign-off does not time),$(top_notes))

$(h18t_handoff)/notes.txt: flow/handoff_1_8.mk
	mkdir -p $(@D)
	printf '%s\n' $(h18t_notes) > $@

# The merged partition cell against the 1.5 partition's GDS, and its four
# placements. The change rewires the top in M2 to M5, whose masks the
# change check compares with the 1.7 top, so the merge check takes the merged
# GDS as its own reference top, and its comparisons outside the partition
# outlines pass by construction.
merge-check-top-1-8: $(top18_dir)/merge/merge_check.json

$(top18_dir)/merge/merge_check.json: $(top18_results)/6_final.gds $(a15_results)/6_final.gds scripts/gds_merge_check.py
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/gds_merge_check.py --merged $< --partition $(a15_results)/6_final.gds \
		--reference-top $< --cell redm_antenna --threads 4 \
		--json $@ --text $(top18_dir)/merge/merge_check.txt
	cat $(top18_dir)/merge/merge_check.txt

# manifest
h18t_signoff_parasitics = $(call h15_signoff_parasitics,top_1_8)

h18_view_from = $(or \
	$(if $(filter %.gds,$(1)),build/$(top18)/results/6_final.gds build/$(a15)/results/6_final.gds), \
	$(if $(filter %_pg.v %.lef,$(1)),build/$(top18)/results/6_final.odb), \
	$(if $(filter %.v,$(1)),build/$(top18)/results/6_final.v), \
	$(if $(filter %.spef,$(1)),build/$(top18)/results/6_final.def flow/scripts/extract_parasitics.tcl), \
	$(if $(filter %.lib,$(1)),build/$(top18)/results/6_final.odb build/$(top18)/results/6_final.spef \
		build/$(top18)/results/6_final.sdc $(a15)/$(subst redm_top,redm_antenna,$(1))), \
	$(if $(filter %.sdc,$(1)),constraints/redm_top/$(lastword $(subst _, ,$(1))) build/$(top18)/results/6_final.odb), \
	$(if $(filter %.csv,$(1)),build/$(top18)/results/6_final.def build/$(top18)/edits/summary.json scripts/spare_plan.py), \
	$(if $(filter %_masks.txt,$(1)),build/$(top17)/results/6_final.gds build/$(top18)/results/6_final.gds \
		scripts/gds_mask_diff.py), \
	flow/handoff_1_8.mk)

handoff: handoff-1-8

handoff-1-8: handoff-top-1-8 handoff-top-1100-1-8

handoff-top-1-8: $(h18t_handoff_files) $(top18_scan_definition) $(top18_dir)/merge/merge_check.json \
		flow/scripts/handoff_manifest.py
	python3 flow/scripts/handoff_manifest.py --out $(h18t_handoff)/manifest.txt --base $(handoff_dir) \
		--run route-top-1-8 build/$(top18)/results/6_final.odb \
		--run route-antenna-1-5 build/$(a15)/results/6_final.odb \
		$(foreach view,$(h18t_handoff_files),--file $(top18)/$(notdir $(view)) route-top-1-8 \
			"$(call h18_view_from,$(notdir $(view)))") \
		--file $(top18)/$(notdir $(top18_scan_definition)) route-top-1-8 "$(top18_chains) $(a15_chains)" \
		--merged $(top18)/redm_top.gds build/$(a15)/results/6_final.gds $(top18_dir)/merge/merge_check.txt \
		--extraction $(top18) "$(extraction_step)" $(rc_rules) \
		$(foreach view,$(filter %.spef,$(h18t_handoff_files)),--spef-signoff $(top18)/$(notdir $(view)) \
			$(h18t_signoff_parasitics)/$(call h15_corner_code,$(lastword $(subst _, ,$(basename $(view))))).spef)

# Other rules write into the same folders, so only these views are removed.
clean-handoff: clean-handoff-1-8

clean-handoff-1-8:
	rm -rf $(h18t_handoff_files) $(h18t_handoff)/manifest.txt $(h18_handoff_work) \
		$(g18t_handoff_files) $(g18t_handoff)/manifest.txt $(g18t_scan_definition) $(g18_handoff_work)

# ---------------------------------------------------------------------------
# the grade's changed top, with the grade partition's handed-off views
g18t_handoff = $(handoff_dir)/$(g18t)
g18_handoff_work = $(handoff_dir)/work/grade_1100_1_8

$(g18t_handoff)/% $(g18_handoff_work)/%: handoff_work = $(g18_handoff_work)

g18t_handoff_files = $(addprefix $(g18t_handoff)/,redm_top.gds redm_top.lef redm_top.v \
	redm_top_pg.v $(foreach corner,$(g11_corners),redm_top_$(corner).lib redm_top_$(corner).spef) \
	$(foreach mode,$(top_modes),redm_top_$(mode).sdc) redm_top_spares.csv redm_top_masks.txt notes.txt)

# layout and netlist
$(g18t_handoff)/redm_top.gds: $(g18t_results)/6_final.odb
	$(call routed_copy,$(g18t_results)/6_final.gds)

$(g18t_handoff)/redm_top.v: $(g18t_results)/6_final.odb
	$(call routed_copy,$(g18t_results)/6_final.v)

# parasitics
$(g18_handoff_work)/redm_top.spef: $(g18t_results)/6_final.odb flow/scripts/extract_parasitics.tcl
	$(call extraction,$(g18t_results),$(g11t_extract_lefs),redm_top)

$(g18t_handoff)/redm_top_%.spef: $(g18_handoff_work)/redm_top.spef
	mkdir -p $(@D)
	cp $< $@

# abstract, against the grade partition's handed-off LEF
$(g18t_handoff)/redm_top.lef $(g18t_handoff)/redm_top_pg.v &: $(g18t_results)/6_final.odb \
		$(g11a_handoff)/redm_antenna.lef flow/scripts/handoff_abstract.tcl flow/scripts/handoff_lef_edges.py
	cmp -s <(grep -v '^#' $(g11t_abstract)/redm_antenna.lef) <(grep -v '^#' $(g11a_handoff)/redm_antenna.lef) \
		|| { echo "the top was laid out against $(g11t_abstract)/redm_antenna.lef, which differs from the partition's"; exit 1; }
	$(call abstract,$(g18t_results),$(g18t_handoff)/redm_top)
	python3 flow/scripts/handoff_lef_edges.py $(g18t_handoff)/redm_top.lef | tee $(handoff_work)/redm_top_edges.log

# timing models
$(g18t_handoff)/redm_top_%.lib: $(g18t_results)/6_final.odb $(g11a_handoff)/redm_antenna_%.lib \
		flow/scripts/handoff_liberty.tcl
	$(call timing_model,$(g18t_results),$(call g11t_libs,$*))

# mode constraints
$(g18t_handoff)/redm_top_%.sdc: constraints/$(g11t)/%.sdc constraints/$(g11t)/interface.sdc \
		$(g18t_results)/6_final.odb $(foreach corner,slow fast,$(g11a_handoff)/redm_antenna_$(corner).lib) \
		flow/scripts/handoff_sdc.tcl flow/scripts/handoff_sdc_check.tcl
	$(call mode_sdc,$(g18t_results),$(call g11t_libs,slow),$(call g11t_libs,fast))

# spare cells, the taken ones marked
$(g18t_handoff)/redm_top_spares.csv: $(g18t_spares)/redm_top_spares.csv
	mkdir -p $(@D)
	cp $< $@

# the masks that the change makes again
$(g18t_handoff)/redm_top_masks.txt: $(g18t_masks)/mask_diff.json
	mkdir -p $(@D)
	cp $(g18t_masks)/mask_diff.txt $@

# scan-chain definition; the chains are the grade top's
g18t_scan_definition = $(g18t_handoff)/redm_top_scan.json

$(g18t_scan_definition): $(g18t_chains) constraints/$(g11t)/shift.sdc scripts/scan_definition.py
	python3 scripts/scan_definition.py --design redm_top --chains $(g18t_chains) \
		--sdc constraints/$(g11t)/shift.sdc --out $@

# notes
g18t_notes = $(subst "from its routed database (make route-top-1100$(comma)" \
	"build/redm_top_1100/results/6_final.odb). The grade runs clk at a period",\
	"from its routed database (make route-top-1100-1-8$(comma)" \
	"build/redm_top_1100_1_8/results/6_final.odb$(comma) the grade's top of release" \
	"1.7 changed in metal alone for the MBIST status mend). The grade runs clk at a period",$(subst \
	"shift$(comma) with the function of release 1.6$(comma) and lays out both levels",\
	"shift$(comma) with the function of release 1.8$(comma) and lays out both levels",$(subst \
	"and redm_top_spares.csv lists the spare cells.",\
	"and redm_top_spares.csv lists the spare cells$(comma) with the ones the changes took marked.",$(g11t_notes))))

$(g18t_handoff)/notes.txt: flow/handoff_1_8.mk flow/handoff_1100.mk
	mkdir -p $(@D)
	printf '%s\n' $(g18t_notes) > $@

# manifest, against sign-off's extraction of the grade's top
g18_view_from = $(or \
	$(if $(filter %.gds,$(1)),build/$(g18t)/results/6_final.gds), \
	$(if $(filter %_pg.v %.lef,$(1)),build/$(g18t)/results/6_final.odb), \
	$(if $(filter %.v,$(1)),build/$(g18t)/results/6_final.v), \
	$(if $(filter %.spef,$(1)),build/$(g18t)/results/6_final.def flow/scripts/extract_parasitics.tcl), \
	$(if $(filter %.lib,$(1)),build/$(g18t)/results/6_final.odb build/$(g18t)/results/6_final.spef \
		build/$(g18t)/results/6_final.sdc $(g11a)/$(subst redm_top,redm_antenna,$(1))), \
	$(if $(filter %.sdc,$(1)),constraints/$(g11t)/$(lastword $(subst _, ,$(1))) build/$(g18t)/results/6_final.odb), \
	$(if $(filter %.csv,$(1)),build/$(g18t)/results/6_final.def build/$(g18t)/edits/summary.json scripts/spare_plan.py), \
	$(if $(filter %_masks.txt,$(1)),build/$(g17t)/results/6_final.gds build/$(g18t)/results/6_final.gds \
		scripts/gds_mask_diff.py), \
	flow/handoff_1_8.mk)

handoff-top-1100-1-8: $(g18t_handoff_files) $(g18t_scan_definition) flow/scripts/handoff_manifest.py
	python3 flow/scripts/handoff_manifest.py --out $(g18t_handoff)/manifest.txt --base $(handoff_dir) \
		--run route-top-1100-1-8 build/$(g18t)/results/6_final.odb \
		--run route-antenna-1100 build/$(g11a)/results/6_final.odb \
		$(foreach view,$(g18t_handoff_files),--file $(g18t)/$(notdir $(view)) route-top-1100-1-8 \
			"$(call g18_view_from,$(notdir $(view)))") \
		--file $(g18t)/$(notdir $(g18t_scan_definition)) route-top-1100-1-8 "$(g18t_chains) $(g11a_chains)" \
		--extraction $(g18t) "$(extraction_step)" $(rc_rules) \
		$(foreach view,$(filter %.spef,$(g18t_handoff_files)),--spef-signoff $(g18t)/$(notdir $(view)) \
			$(call g11_signoff_parasitics,top_1100)/$(call g11_corner_code,$(lastword $(subst _, ,$(basename $(view))))).spef)
