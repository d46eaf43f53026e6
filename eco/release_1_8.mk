# release 1.8: the MBIST status at a core reset, a metal-only change of the
# routed 1.7 top of both products that moves pins onto nets the tops already
# carry and takes no spare. The 1.8 copies apply the mend after the 1.7
# patches, and the 1.7 copies stay as they are for the layouts that the
# change starts from.

.PHONY: eco18-sources synth-eco18 grade18-sources synth-grade18

eco18_dir = build/eco18
eco18_src = $(eco18_dir)/src
eco18_rtl_patches = $(eco17_rtl_patches) eco/mbist_status_rtl.patch
eco18_tb_patches = $(eco17_tb_patches)

eco18-sources: $(eco18_src)/applied

$(eco18_src)/rtl.applied: $(eco18_rtl_patches) $(RTL)
	rm -rf $(eco18_src)/rtl && mkdir -p $(eco18_src)
	cp -r rtl $(eco18_src)/
	$(foreach patch,$(eco18_rtl_patches),patch --no-backup-if-mismatch -s -p1 -d $(eco18_src) < $(patch) &&) true
	touch $@

$(eco18_src)/applied: $(eco18_src)/rtl.applied $(eco18_tb_patches) $(wildcard tb/*.sv)
	rm -rf $(eco18_src)/tb
	cp -r tb $(eco18_src)/
	$(foreach patch,$(eco18_tb_patches),patch --no-backup-if-mismatch -s -p1 -d $(eco18_src) < $(patch) &&) true
	touch $@

eco18_synth = $(eco18_dir)/synth
eco18_netlist = $(eco18_synth)/redm_top.v

synth-eco18: $(eco18_netlist)

$(eco18_netlist): $(eco18_src)/rtl.applied $(top_sdc) $(wildcard constraints/redm_top/*.sdc) tools/synth.tcl \
		tools/eco_tools.mk
	$(call synthesize_eco,$(eco18_src)/rtl,$(top_sdc),$(eco18_synth),eco18)

# the grade's 1.8 copy: its 1.7 patches, then the mend
g18_dir = build/grade_1100_1_8
g18_src = $(g18_dir)/src
g18_rtl_patches = $(g17_rtl_patches) eco/mbist_status_rtl.patch
g18_tb_patches = $(g17_tb_patches)

grade18-sources: $(g18_src)/applied

$(g18_src)/rtl.applied: $(g18_rtl_patches) $(RTL)
	rm -rf $(g18_src)/rtl && mkdir -p $(g18_src)
	cp -r rtl $(g18_src)/
	$(foreach patch,$(g18_rtl_patches),patch --no-backup-if-mismatch -s -p1 -d $(g18_src) < $(patch) &&) true
	touch $@

$(g18_src)/applied: $(g18_src)/rtl.applied $(g18_tb_patches) $(wildcard tb/*.sv)
	rm -rf $(g18_src)/tb
	cp -r tb $(g18_src)/
	$(foreach patch,$(g18_tb_patches),patch --no-backup-if-mismatch -s -p1 -d $(g18_src) < $(patch) &&) true
	touch $@

g18t_synth = $(g18_dir)/synth
g18t_netlist = $(g18t_synth)/redm_top.v

synth-grade18: $(g18t_netlist)

$(g18t_netlist): $(g18_src)/rtl.applied $(g11t_sdcs) tools/synth.tcl tools/grade_tools.mk
	$(call synthesize_from,$(g18_src)/rtl,redm_top,$(g11t_sdc),$(g18t_synth),grade18,redm_antenna)

.PHONY: synth-1-8
synth-1-8: synth-eco18 synth-grade18

.PHONY: check-rebuilt-1-8 check-rebuilt-all-1-8

# the layouts of release 1.8 against the checksums of its working build, and
# every earlier layout, the 1.7 tops of both products included
check-rebuilt-1-8:
	python3 scripts/check_rebuilt.py --name redm_top-1.8 --def build/redm_top_1_8/results/6_final.def \
		--md5 9ace2e3475bd1c08cc874910c6b75dca
	python3 scripts/check_rebuilt.py --name redm_top_1100-1.8 --def build/redm_top_1100_1_8/results/6_final.def \
		--md5 fcca91d43d28bff3f101d9b91084d469

check-rebuilt-all-1-8: check-rebuilt-all-1-7 check-rebuilt-1-8
