# release 1.6: the merge and APB bridge mends on a copy of the 1.3 sources,
# laid out afresh as the next top of both products. The mend patches apply
# after the slot-stop and guard patches, and the 1.3 copy stays as it is for
# the 1.3 and 1.5 tops.

.PHONY: eco16-sources synth-eco16

eco16_dir = build/eco16
eco16_src = $(eco16_dir)/src
eco16_rtl_patches = eco/slot_stop_rtl.patch eco/num_rb_guard_rtl.patch eco/merge_remainder_rtl.patch \
	eco/core_ready_rtl.patch
eco16_tb_patches = eco/slot_stop_tb.patch eco/num_rb_guard_tb.patch eco/merge_remainder_tb.patch

eco16-sources: $(eco16_src)/applied

# the testbench copy is made apart, so that a bench change leaves the netlist
$(eco16_src)/rtl.applied: $(eco16_rtl_patches) $(RTL)
	rm -rf $(eco16_src)/rtl && mkdir -p $(eco16_src)
	cp -r rtl $(eco16_src)/
	$(foreach patch,$(eco16_rtl_patches),patch --no-backup-if-mismatch -s -p1 -d $(eco16_src) < $(patch) &&) true
	touch $@

$(eco16_src)/applied: $(eco16_src)/rtl.applied $(eco16_tb_patches) $(wildcard tb/*.sv)
	rm -rf $(eco16_src)/tb
	cp -r tb $(eco16_src)/
	$(foreach patch,$(eco16_tb_patches),patch --no-backup-if-mismatch -s -p1 -d $(eco16_src) < $(patch) &&) true
	touch $@

# synthesis of the 1.6 copy, as for release 1.3
eco16_synth = $(eco16_dir)/synth
eco16_netlist = $(eco16_synth)/redm_top.v

synth-eco16: $(eco16_netlist)

$(eco16_netlist): $(eco16_src)/rtl.applied $(top_sdc) $(wildcard constraints/redm_top/*.sdc) tools/synth.tcl \
		tools/eco_tools.mk
	$(call synthesize_eco,$(eco16_src)/rtl,$(top_sdc),$(eco16_synth),eco16)

# the layouts of release 1.6 against the checksums of its working build, and
# every earlier layout; the grade's top of release 1.4 is replaced by the
# mended one, with the ready inputs' ECO after its hold repair
.PHONY: check-rebuilt-1-6 check-rebuilt-all-1-6
check-rebuilt-1-6:
	python3 scripts/check_rebuilt.py --name redm_top-1.6 --def build/redm_top_1_6/results/6_final.def \
		--md5 a16ea95f90318c0f91757e8cf51fc8ed
	python3 scripts/check_rebuilt.py --name redm_top_1100 --def build/redm_top_1100/results/6_final.def \
		--md5 87a5b7835fcc6ac2e6dd8a0968ea70f2

check-rebuilt-all-1-6: check-rebuilt-all-1-5 check-rebuilt-1-6
