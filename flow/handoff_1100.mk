.PHONY: handoff-1100 handoff-antenna-1100 handoff-top-1100 clean-handoff-1100

g11a_handoff = $(handoff_dir)/$(g11a)
g11t_handoff = $(handoff_dir)/$(g11t)
g11_handoff_work = $(handoff_dir)/work/grade_1100
g11_corners = slow typical fast

# The 1.0 recipes name their scratch files after the design alone, which the
# grade shares, so the grade's views point them at a folder of their own.
$(g11a_handoff)/% $(g11t_handoff)/% $(g11_handoff_work)/%: handoff_work = $(g11_handoff_work)

# timing libraries of a corner
g11_corner_code = $(if $(filter slow,$(1)),SS,$(if $(filter typical,$(1)),TT,FF))
g11a_libs = $(call cell_libs,$(call g11_corner_code,$(1))) $(kit_libs)/fakeram_256x128.lib
g11t_libs = $(call cell_libs,$(call g11_corner_code,$(1))) $(kit_libs)/fakeram7_128x64.lib \
	$(kit_libs)/fakeram7_256x32.lib $(g11a_handoff)/redm_antenna_$(1).lib

g11a_handoff_files = $(addprefix $(g11a_handoff)/,redm_antenna.gds redm_antenna.lef redm_antenna.v \
	redm_antenna_pg.v $(foreach corner,$(g11_corners),redm_antenna_$(corner).lib redm_antenna_$(corner).spef) \
	$(foreach mode,$(antenna_modes),redm_antenna_$(mode).sdc) notes.txt)
g11t_handoff_files = $(addprefix $(g11t_handoff)/,redm_top.gds redm_top.lef redm_top.v \
	redm_top_pg.v $(foreach corner,$(g11_corners),redm_top_$(corner).lib redm_top_$(corner).spef) \
	$(foreach mode,$(top_modes),redm_top_$(mode).sdc) redm_top_spares.csv notes.txt)

# layout and netlists
$(g11a_handoff)/redm_antenna.gds: $(g11a_results)/6_final.odb
	$(call routed_copy,$(g11a_results)/6_final.gds)

$(g11a_handoff)/redm_antenna.v: $(g11a_results)/6_final.odb
	$(call routed_copy,$(g11a_results)/6_final.v)

$(g11t_handoff)/redm_top.gds: $(g11t_results)/6_final.odb
	$(call routed_copy,$(g11t_results)/6_final.gds)

$(g11t_handoff)/redm_top.v: $(g11t_results)/6_final.odb
	$(call routed_copy,$(g11t_results)/6_final.v)

# parasitics
g11t_extract_lefs = $(extract_lefs) $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram7_128x64.lef \
	fakeram7_256x32.lef) $(g11t_abstract)/redm_antenna.lef

$(g11_handoff_work)/redm_antenna.spef: $(g11a_results)/6_final.odb flow/scripts/extract_parasitics.tcl
	$(call extraction,$(g11a_results),$(antenna_extract_lefs),redm_antenna)

$(g11_handoff_work)/redm_top.spef: $(g11t_results)/6_final.odb flow/scripts/extract_parasitics.tcl
	$(call extraction,$(g11t_results),$(g11t_extract_lefs),redm_top)

$(g11a_handoff)/redm_antenna_%.spef: $(g11_handoff_work)/redm_antenna.spef
	mkdir -p $(@D)
	cp $< $@

$(g11t_handoff)/redm_top_%.spef: $(g11_handoff_work)/redm_top.spef
	mkdir -p $(@D)
	cp $< $@

# abstracts
$(g11a_handoff)/redm_antenna.lef $(g11a_handoff)/redm_antenna_pg.v &: $(g11a_results)/6_final.odb \
		flow/scripts/handoff_abstract.tcl
	$(call abstract,$(g11a_results),$(g11a_handoff)/redm_antenna)

$(g11t_handoff)/redm_top.lef $(g11t_handoff)/redm_top_pg.v &: $(g11t_results)/6_final.odb \
		$(g11a_handoff)/redm_antenna.lef flow/scripts/handoff_abstract.tcl flow/scripts/handoff_lef_edges.py
	cmp -s <(grep -v '^#' $(g11t_abstract)/redm_antenna.lef) <(grep -v '^#' $(g11a_handoff)/redm_antenna.lef) \
		|| { echo "the top was laid out against $(g11t_abstract)/redm_antenna.lef, which differs from the partition's"; exit 1; }
	$(call abstract,$(g11t_results),$(g11t_handoff)/redm_top)
	python3 flow/scripts/handoff_lef_edges.py $(g11t_handoff)/redm_top.lef | tee $(handoff_work)/redm_top_edges.log

# timing models
$(g11a_handoff)/redm_antenna_%.lib: $(g11a_results)/6_final.odb flow/scripts/handoff_liberty.tcl
	$(call timing_model,$(g11a_results),$(call g11a_libs,$*))

$(g11t_handoff)/redm_top_%.lib: $(g11t_results)/6_final.odb $(g11a_handoff)/redm_antenna_%.lib \
		flow/scripts/handoff_liberty.tcl
	$(call timing_model,$(g11t_results),$(call g11t_libs,$*))

# mode constraints
$(g11a_handoff)/redm_antenna_%.sdc: constraints/$(g11a)/%.sdc constraints/$(g11a)/interface.sdc \
		$(g11a_results)/6_final.odb flow/scripts/handoff_sdc.tcl flow/scripts/handoff_sdc_check.tcl
	$(call mode_sdc,$(g11a_results),$(call g11a_libs,slow),$(call g11a_libs,fast))

$(g11t_handoff)/redm_top_%.sdc: constraints/$(g11t)/%.sdc constraints/$(g11t)/interface.sdc \
		$(g11t_results)/6_final.odb $(foreach corner,slow fast,$(g11a_handoff)/redm_antenna_$(corner).lib) \
		flow/scripts/handoff_sdc.tcl flow/scripts/handoff_sdc_check.tcl
	$(call mode_sdc,$(g11t_results),$(call g11t_libs,slow),$(call g11t_libs,fast))

# spare cells
$(g11t_handoff)/redm_top_spares.csv: $(g11t_spares)/redm_top_spares.csv
	mkdir -p $(@D)
	cp $< $@

# scan-chain definitions
g11a_scan_definition = $(g11a_handoff)/redm_antenna_scan.json
g11t_scan_definition = $(g11t_handoff)/redm_top_scan.json

# (written by the rules of the project's checks on the grade)

# notes
g11a_notes = \
	"Hand-off views of the partition redm_antenna at the 1.1 GHz speed grade," \
	"from its routed database (make route-antenna-1100," \
	"build/redm_antenna_1100/results/6_final.odb). The grade runs clk at a" \
	"period of 909 ps in the func, capture and mbist modes and at 10 ns in" \
	"shift, with the function of release 1.3. The files carry the names of" \
	"the 1.0 GHz views." \
	"" \
	"Times are in ps and capacitances in fF. The Liberty views are written at" \
	"the slow corner (SS, 0.63 V, 100 C), the typical corner (TT, 0.70 V, 25 C)" \
	"and the fast corner (FF, 0.77 V, 0 C), each in a session with that corner" \
	"alone and from the flow's constraints without driving cells, so that" \
	"their clock-to-output equals that of flat timing. Sign-off times the slow" \
	"and the fast corner only. The delay arcs leave out the on-chip variation" \
	"derates, which the reader applies through the SDC files, and the setup" \
	"and hold arcs contain them. The three SPEF files are one extraction of" \
	"the routed layout by the open extractor, made as sign-off makes its own," \
	"since the kit has a single extraction model. The Liberty views were timed" \
	"with the flow's extraction. Each SDC file is one sign-off mode with its" \
	"sourced files resolved. Its port delays count from the register nearest" \
	"the mean clock arrival at both corners, whereas sign-off picks that" \
	"register at each corner apart." \
	"" \
	"The grade's constraints give the ports these delays outside the" \
	"partition, against clk. Every minimum delay is 0 ps, and the clock" \
	"uncertainty is 30 ps for setup and 8 ps for hold." \
	"" \
	"  ports                                      direction  maximum delay" \
	"  fft_valid, fft_last, fft_re                input      679 ps" \
	"  fft_ready                                  output     679 ps" \
	"  pilot_ready, data_ready                    input      630 ps" \
	"  pilot_* and data_* valid, last, re, keep   output     679 ps" \
	"  cmd_*                                      input      679 ps" \
	"  cmd_credit, half_full                      output     679 ps" \
	"  bist_run, rst_n                            input      679 ps" \
	"  bist_done, bist_fail                       output     679 ps" \
	"  scan_en, test_mode                         input      0 ps" \
	"  scan_in                                    input      679 ps, 5550 ps in shift" \
	"  scan_out                                   output     679 ps, 2500 ps in shift" \
	"" \
	"Every port but the ready inputs and the test controls has a register at" \
	"the pin and keeps 200 ps of the cycle inside the partition. The ready" \
	"inputs keep 249 ps, which is the 379 ps that the top's 500 ps budget" \
	"leaves, less 130 ps of the top's repeated route from its east edge." \
	"" \
	"The fakeram_256x128 macros have typical timing only and carry twice the" \
	"derate of the cells. Every figure that rests on their arcs, in the" \
	"Liberty views and in timing read from these files, is an estimate."

g11t_notes = \
	"Hand-off views of the hard block redm_top at the 1.1 GHz speed grade," \
	"from its routed database (make route-top-1100," \
	"build/redm_top_1100/results/6_final.odb). The grade runs clk at a period" \
	"of 909 ps in the func, capture, mbist and jtag modes and at 10 ns in" \
	"shift, with the function of release 1.6, and lays out both levels" \
	"afresh. The files carry the names of the 1.0 GHz views. redm_top.gds" \
	"contains the four partitions and the SRAM macros. The netlists" \
	"instantiate redm_antenna, whose views are in the folder redm_antenna_1100," \
	"and redm_top_spares.csv lists the spare cells." \
	"" \
	"Times are in ps and capacitances in fF. The Liberty views are written at" \
	"the slow corner (SS, 0.63 V, 100 C), the typical corner (TT, 0.70 V, 25 C)" \
	"and the fast corner (FF, 0.77 V, 0 C), each in a session with that corner" \
	"alone, the partition's Liberty of the same corner and the flow's" \
	"constraints without driving cells, so that their clock-to-output equals" \
	"that of flat timing. Sign-off times the slow and the fast corner only." \
	"The delay arcs leave out the on-chip variation derates, which the reader" \
	"applies through the SDC files, and the setup and hold arcs contain them." \
	"The three SPEF files are one extraction of the top's nets by the open" \
	"extractor, made as sign-off makes its own, since the kit has a single" \
	"extraction model. The Liberty views were timed with the flow's" \
	"extraction. Each SDC file is one sign-off mode with its sourced files" \
	"resolved. Its port delays count from the register nearest the mean clock" \
	"arrival at both corners, whereas sign-off picks that register at each" \
	"corner apart. The LEF pins are checked against the edges that the" \
	"specification gives, with clk at the south-west corner." \
	"" \
	"The grade's constraints give the ports these delays outside the block." \
	"Every minimum delay is 0 ps, and the clock uncertainty is 30 ps for setup" \
	"and 8 ps for hold. pclk runs at 10 ns and tck at 40 ns." \
	"" \
	"  ports                                      direction  clock  maximum delay" \
	"  fft_valid, fft_last, fft_re                input      clk    400 ps" \
	"  fft_ready                                  output     clk    400 ps" \
	"  pilot_ready, data_ready                    input      clk    500 ps" \
	"  pilot_* and data_* valid, last, re, keep   output     clk    500 ps" \
	"  apb_psel, apb_penable, apb_pwrite,         input      pclk   4500 ps" \
	"  apb_paddr, apb_pwdata" \
	"  apb_prdata, apb_pready, apb_pslverr        output     pclk   4500 ps" \
	"  jtag_tms, jtag_tdi                         input      tck    20000 ps" \
	"  jtag_tdo, from the falling edge            output     tck    20000 ps" \
	"  scan_en, test_mode                         input      clk    0 ps" \
	"  scan_in                                    input      clk    400 ps, 2000 ps in shift" \
	"  scan_out                                   output     clk    400 ps, 2000 ps in shift" \
	"" \
	"The resets are asynchronous. In place of a port delay, rst_n is bounded" \
	"by one clk period (909 ps, 10 ns in shift), presetn by 10000 ps and" \
	"trst_n by 20000 ps, each with clock latency ignored and without a hold" \
	"check." \
	"" \
	"The fakeram7_128x64 and fakeram7_256x32 macros of the top and the" \
	"fakeram_256x128 macros of the partitions have typical timing only and" \
	"carry twice the derate of the cells. Every figure that rests on their" \
	"arcs, in the Liberty views and in timing read from these files, is an" \
	"estimate."

$(g11a_handoff)/notes.txt: flow/handoff_1100.mk
	mkdir -p $(@D)
	printf '%s\n' $(g11a_notes) > $@

$(g11t_handoff)/notes.txt: flow/handoff_1100.mk
	mkdir -p $(@D)
	printf '%s\n' $(g11t_notes) > $@

# manifests
# Sign-off's extraction of each level comes from its full run, or else from
# its release run.
g11_signoff_parasitics = $(if $(wildcard build/signoff/$(1)_full/parasitics/SS.spef),build/signoff/$(1)_full/parasitics,build/signoff/$(1)_release/parasitics)
g11a_signoff_parasitics = $(call g11_signoff_parasitics,antenna_1100)
# The grade's sign-off runs time its top of release 1.7 from that release on,
# so the 1.6 top's SPEF has no sign-off extraction in the build to be
# compared with.
g11t_signoff_parasitics = $(call g11_signoff_parasitics,top_1100_1_6)

g11_view_from = $(or \
	$(if $(filter %.gds,$(3)),$(1)/6_final.gds), \
	$(if $(filter %_pg.v %.lef,$(3)),$(1)/6_final.odb), \
	$(if $(filter %.v,$(3)),$(1)/6_final.v), \
	$(if $(filter %.spef,$(3)),$(1)/6_final.def flow/scripts/extract_parasitics.tcl), \
	$(if $(filter %.lib,$(3)),$(strip $(1)/6_final.odb $(1)/6_final.spef $(1)/6_final.sdc \
		$(if $(filter redm_top_%,$(3)),$(g11a)/$(subst redm_top,redm_antenna,$(3))))), \
	$(if $(filter %.sdc,$(3)),constraints/$(2)/$(lastword $(subst _, ,$(3))) $(1)/6_final.odb), \
	$(if $(filter %.csv,$(3)),$(1)/6_final.def scripts/spare_plan.py), \
	flow/handoff_1100.mk)

# $(call g11_manifest,level,run,files,signoff parasitics)
define g11_manifest
	python3 flow/scripts/handoff_manifest.py --out $(handoff_dir)/$(1)/manifest.txt --base $(handoff_dir) \
		--run $(2) build/$(1)/results/6_final.odb \
		$(foreach view,$(3),--file $(1)/$(notdir $(view)) $(2) \
			"$(call g11_view_from,build/$(1)/results,$(1),$(notdir $(view)))") \
		--extraction $(1) "$(extraction_step)" $(rc_rules) \
		$(foreach view,$(filter %.spef,$(3)),--spef-signoff $(1)/$(notdir $(view)) \
			$(4)/$(call g11_corner_code,$(lastword $(subst _, ,$(basename $(view))))).spef)
endef

handoff: handoff-1100

handoff-1100: handoff-antenna-1100 handoff-top-1100

handoff-antenna-1100: $(g11a_handoff_files) $(g11a_scan_definition) flow/scripts/handoff_manifest.py
	$(call g11_manifest,$(g11a),route-antenna-1100,$(g11a_handoff_files),$(g11a_signoff_parasitics)) \
		--file $(g11a)/$(notdir $(g11a_scan_definition)) route-antenna-1100 "$(g11a_chains)"

handoff-top-1100: $(g11t_handoff_files) $(g11t_scan_definition) flow/scripts/handoff_manifest.py
	$(call g11_manifest,$(g11t),route-top-1100,$(g11t_handoff_files),$(g11t_signoff_parasitics)) \
		--run route-antenna-1100 build/$(g11a)/results/6_final.odb \
		--file $(g11t)/$(notdir $(g11t_scan_definition)) route-top-1100 "$(g11t_chains) $(g11a_chains)"

# Other rules write into the same folders, so only these views are removed.
clean-handoff: clean-handoff-1100

clean-handoff-1100:
	rm -rf $(g11a_handoff_files) $(g11t_handoff_files) $(g11a_handoff)/manifest.txt $(g11t_handoff)/manifest.txt \
		$(g11_handoff_work)
