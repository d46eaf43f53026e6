# release 1.7: the core handshake's reset in one-bit steps, a metal-only
# change of the routed 1.6 top and of the grade's routed top through their
# spare cells. The 1.7 copies apply the mend after the 1.6 patches, and the
# 1.6 copies stay as they are for the layouts that the change starts from.

.PHONY: eco17-sources synth-eco17 grade17-sources synth-grade17

eco17_dir = build/eco17
eco17_src = $(eco17_dir)/src
eco17_rtl_patches = $(eco16_rtl_patches) eco/core_state_rtl.patch
eco17_tb_patches = $(eco16_tb_patches)

eco17-sources: $(eco17_src)/applied

$(eco17_src)/rtl.applied: $(eco17_rtl_patches) $(RTL)
	rm -rf $(eco17_src)/rtl && mkdir -p $(eco17_src)
	cp -r rtl $(eco17_src)/
	$(foreach patch,$(eco17_rtl_patches),patch --no-backup-if-mismatch -s -p1 -d $(eco17_src) < $(patch) &&) true
	touch $@

$(eco17_src)/applied: $(eco17_src)/rtl.applied $(eco17_tb_patches) $(wildcard tb/*.sv)
	rm -rf $(eco17_src)/tb
	cp -r tb $(eco17_src)/
	$(foreach patch,$(eco17_tb_patches),patch --no-backup-if-mismatch -s -p1 -d $(eco17_src) < $(patch) &&) true
	touch $@

# synthesis of the 1.7 copy, as for release 1.6
eco17_synth = $(eco17_dir)/synth
eco17_netlist = $(eco17_synth)/redm_top.v

synth-eco17: $(eco17_netlist)

$(eco17_netlist): $(eco17_src)/rtl.applied $(top_sdc) $(wildcard constraints/redm_top/*.sdc) tools/synth.tcl \
		tools/eco_tools.mk
	$(call synthesize_eco,$(eco17_src)/rtl,$(top_sdc),$(eco17_synth),eco17)

# the grade's 1.7 copy: its 1.6 patches, the grade's own included, then the
# mend; its top is synthesized with the grade's constraints
g17_dir = build/grade_1100_1_7
g17_src = $(g17_dir)/src
g17_rtl_patches = $(g11_rtl_patches) eco/core_state_rtl.patch
g17_tb_patches = $(g11_tb_patches)

grade17-sources: $(g17_src)/applied

$(g17_src)/rtl.applied: $(g17_rtl_patches) $(RTL)
	rm -rf $(g17_src)/rtl && mkdir -p $(g17_src)
	cp -r rtl $(g17_src)/
	$(foreach patch,$(g17_rtl_patches),patch --no-backup-if-mismatch -s -p1 -d $(g17_src) < $(patch) &&) true
	touch $@

$(g17_src)/applied: $(g17_src)/rtl.applied $(g17_tb_patches) $(wildcard tb/*.sv)
	rm -rf $(g17_src)/tb
	cp -r tb $(g17_src)/
	$(foreach patch,$(g17_tb_patches),patch --no-backup-if-mismatch -s -p1 -d $(g17_src) < $(patch) &&) true
	touch $@

g17t_synth = $(g17_dir)/synth
g17t_netlist = $(g17t_synth)/redm_top.v

synth-grade17: $(g17t_netlist)

$(g17t_netlist): $(g17_src)/rtl.applied $(g11t_sdcs) tools/synth.tcl tools/grade_tools.mk
	$(call synthesize_from,$(g17_src)/rtl,redm_top,$(g11t_sdc),$(g17t_synth),grade17,redm_antenna)

.PHONY: synth-1-7 check-bridge-reset-all check-rebuilt-1-7 check-rebuilt-all-1-7
synth-1-7: synth-eco17 synth-grade17

check-bridge-reset-all: check-bridge-reset check-bridge-reset-bad-input

# the layouts of release 1.7 against the checksums of its working build, and
# every earlier layout, the 1.6 tops of both products included
check-rebuilt-1-7:
	python3 scripts/check_rebuilt.py --name redm_top-1.7 --def build/redm_top_1_7/results/6_final.def \
		--md5 8fddd12815b95a4004e05b4dc0fa3fb8
	python3 scripts/check_rebuilt.py --name redm_top_1100-1.7 --def build/redm_top_1100_1_7/results/6_final.def \
		--md5 305c37bcffc89114bc023afbb9663dab

check-rebuilt-all-1-7: check-rebuilt-all-1-6 check-rebuilt-1-7
