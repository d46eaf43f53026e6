.PHONY: handoff-1-6 handoff-top-1-6 merge-check-top-1-6 clean-handoff-1-6

h16t_handoff = $(handoff_dir)/$(top16)
h16_handoff_work = $(handoff_dir)/work/release_1_6
h16_corners = slow typical fast

# The 1.0 recipes name their scratch files after the design alone, which
# release 1.6 shares, so its views point them at a folder of their own.
$(h16t_handoff)/% $(h16_handoff_work)/%: handoff_work = $(h16_handoff_work)

# timing libraries of a corner, with the 1.5 partition's handed-off views
h16t_libs = $(call cell_libs,$(call h15_corner_code,$(1))) $(kit_libs)/fakeram7_128x64.lib \
	$(kit_libs)/fakeram7_256x32.lib $(h15a_handoff)/redm_antenna_$(1).lib

h16t_handoff_files = $(addprefix $(h16t_handoff)/,redm_top.gds redm_top.lef redm_top.v \
	redm_top_pg.v $(foreach corner,$(h16_corners),redm_top_$(corner).lib redm_top_$(corner).spef) \
	$(foreach mode,$(top_modes),redm_top_$(mode).sdc) redm_top_spares.csv notes.txt)

# layout and netlist
$(h16t_handoff)/redm_top.gds: $(top16_results)/6_final.odb
	$(call routed_copy,$(top16_results)/6_final.gds)

$(h16t_handoff)/redm_top.v: $(top16_results)/6_final.odb
	$(call routed_copy,$(top16_results)/6_final.v)

# parasitics
h16t_extract_lefs = $(extract_lefs) $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram7_128x64.lef \
	fakeram7_256x32.lef) $(t15_abstract)/redm_antenna.lef

$(h16_handoff_work)/redm_top.spef: $(top16_results)/6_final.odb flow/scripts/extract_parasitics.tcl
	$(call extraction,$(top16_results),$(h16t_extract_lefs),redm_top)

$(h16t_handoff)/redm_top_%.spef: $(h16_handoff_work)/redm_top.spef
	mkdir -p $(@D)
	cp $< $@

# abstract, against the 1.5 partition's handed-off LEF
$(h16t_handoff)/redm_top.lef $(h16t_handoff)/redm_top_pg.v &: $(top16_results)/6_final.odb \
		$(h15a_handoff)/redm_antenna.lef flow/scripts/handoff_abstract.tcl flow/scripts/handoff_lef_edges.py
	cmp -s <(grep -v '^#' $(t15_abstract)/redm_antenna.lef) <(grep -v '^#' $(h15a_handoff)/redm_antenna.lef) \
		|| { echo "the top was laid out against $(t15_abstract)/redm_antenna.lef, which differs from the partition's"; exit 1; }
	$(call abstract,$(top16_results),$(h16t_handoff)/redm_top)
	python3 flow/scripts/handoff_lef_edges.py $(h16t_handoff)/redm_top.lef | tee $(handoff_work)/redm_top_edges.log

# timing models
$(h16t_handoff)/redm_top_%.lib: $(top16_results)/6_final.odb $(h15a_handoff)/redm_antenna_%.lib \
		flow/scripts/handoff_liberty.tcl
	$(call timing_model,$(top16_results),$(call h16t_libs,$*))

# mode constraints
$(h16t_handoff)/redm_top_%.sdc: constraints/redm_top/%.sdc constraints/redm_top/interface.sdc \
		$(top16_results)/6_final.odb $(foreach corner,slow fast,$(h15a_handoff)/redm_antenna_$(corner).lib) \
		flow/scripts/handoff_sdc.tcl flow/scripts/handoff_sdc_check.tcl
	$(call mode_sdc,$(top16_results),$(call h16t_libs,slow),$(call h16t_libs,fast))

# spare cells of the top
$(h16t_handoff)/redm_top_spares.csv: $(top16_spares)/redm_top_spares.csv
	mkdir -p $(@D)
	cp $< $@

# scan-chain definition (flow/redm_top_1_6/top_1_6.mk)

# notes
h16t_notes = $(subst (make route-top$(comma) build/redm_top/results/6_final.odb),(make route-top-1-6$(comma) \
	build/redm_top_1_6/results/6_final.odb$(comma) release 1.6: the mended top laid out afresh with spare cells$(comma) \
	with the pins$(comma) pin order and outline of the 1.3 top and the 1.5 partitions merged into redm_top.gds; \
	the partition's views are in the folder redm_antenna_1_5$(comma) and redm_top_spares.csv lists the top's spare \
	cells. The Liberty views are also written at the typical corner (TT$(comma) 0.70 V$(comma) 25 C)$(comma) \
	which sign-off does not time),$(top_notes))

$(h16t_handoff)/notes.txt: flow/handoff_1_6.mk
	mkdir -p $(@D)
	printf '%s\n' $(h16t_notes) > $@

# The merged partition cell against the 1.5 partition's GDS, and its four
# placements. The 1.6 top has no earlier layout that its own shapes must
# equal, so the check takes the merged GDS as its own reference top, and its
# comparisons outside the partition outlines pass by construction.
merge-check-top-1-6: $(top16_dir)/merge/merge_check.json

$(top16_dir)/merge/merge_check.json: $(top16_results)/6_final.gds $(a15_results)/6_final.gds scripts/gds_merge_check.py
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/gds_merge_check.py --merged $< --partition $(a15_results)/6_final.gds \
		--reference-top $< --cell redm_antenna --threads 4 \
		--json $@ --text $(top16_dir)/merge/merge_check.txt
	cat $(top16_dir)/merge/merge_check.txt

# manifest
h16t_signoff_parasitics = $(call h15_signoff_parasitics,top_1_6)

h16_view_from = $(or \
	$(if $(filter %.gds,$(1)),build/$(top16)/results/6_final.gds build/$(a15)/results/6_final.gds), \
	$(if $(filter %_pg.v %.lef,$(1)),build/$(top16)/results/6_final.odb), \
	$(if $(filter %.v,$(1)),build/$(top16)/results/6_final.v), \
	$(if $(filter %.spef,$(1)),build/$(top16)/results/6_final.def flow/scripts/extract_parasitics.tcl), \
	$(if $(filter %.lib,$(1)),build/$(top16)/results/6_final.odb build/$(top16)/results/6_final.spef \
		build/$(top16)/results/6_final.sdc $(a15)/$(subst redm_top,redm_antenna,$(1))), \
	$(if $(filter %.sdc,$(1)),constraints/redm_top/$(lastword $(subst _, ,$(1))) build/$(top16)/results/6_final.odb), \
	$(if $(filter %.csv,$(1)),build/$(top16)/results/6_final.def scripts/spare_plan.py), \
	flow/handoff_1_6.mk)

handoff: handoff-1-6

handoff-1-6: handoff-top-1-6

handoff-top-1-6: $(h16t_handoff_files) $(top16_scan_definition) $(top16_dir)/merge/merge_check.json \
		flow/scripts/handoff_manifest.py
	python3 flow/scripts/handoff_manifest.py --out $(h16t_handoff)/manifest.txt --base $(handoff_dir) \
		--run route-top-1-6 build/$(top16)/results/6_final.odb \
		--run route-antenna-1-5 build/$(a15)/results/6_final.odb \
		$(foreach view,$(h16t_handoff_files),--file $(top16)/$(notdir $(view)) route-top-1-6 \
			"$(call h16_view_from,$(notdir $(view)))") \
		--file $(top16)/$(notdir $(top16_scan_definition)) route-top-1-6 "$(top16_chains) $(a15_chains)" \
		--merged $(top16)/redm_top.gds build/$(a15)/results/6_final.gds $(top16_dir)/merge/merge_check.txt \
		--extraction $(top16) "$(extraction_step)" $(rc_rules) \
		$(foreach view,$(filter %.spef,$(h16t_handoff_files)),--spef-signoff $(top16)/$(notdir $(view)) \
			$(h16t_signoff_parasitics)/$(call h15_corner_code,$(lastword $(subst _, ,$(basename $(view))))).spef)

# Other rules write into the same folders, so only these views are removed.
clean-handoff: clean-handoff-1-6

clean-handoff-1-6:
	rm -rf $(h16t_handoff_files) $(h16t_handoff)/manifest.txt $(h16_handoff_work)
