# release 1.3: the NUM_RB write guard, a metal-only ECO through the spare
# cells of the routed 1.2 top
# The 1.3 patches apply after the slot-stop patches to a copy of their own, so
# that the 1.1 copy and its netlist still feed the 1.1 ECO and the 1.2 top.

.PHONY: eco13-sources synth-eco13

eco13_dir = build/eco13
eco13_src = $(eco13_dir)/src
eco13_rtl_patches = eco/slot_stop_rtl.patch eco/num_rb_guard_rtl.patch
eco13_tb_patches = eco/slot_stop_tb.patch $(wildcard eco/num_rb_guard_tb.patch)

eco13-sources: $(eco13_src)/applied

# the testbench copy is made apart, so that a bench change leaves the netlist
$(eco13_src)/rtl.applied: $(eco13_rtl_patches) $(RTL)
	rm -rf $(eco13_src)/rtl && mkdir -p $(eco13_src)
	cp -r rtl $(eco13_src)/
	$(foreach patch,$(eco13_rtl_patches),patch --no-backup-if-mismatch -s -p1 -d $(eco13_src) < $(patch) &&) true
	touch $@

$(eco13_src)/applied: $(eco13_src)/rtl.applied $(eco13_tb_patches) $(wildcard tb/*.sv)
	rm -rf $(eco13_src)/tb
	cp -r tb $(eco13_src)/
	$(foreach patch,$(eco13_tb_patches),patch --no-backup-if-mismatch -s -p1 -d $(eco13_src) < $(patch) &&) true
	touch $@

# synthesis of the 1.3 copy, as for release 1.0
eco13_synth = $(eco13_dir)/synth
eco13_netlist = $(eco13_synth)/redm_top.v

synth-eco13: $(eco13_netlist)

$(eco13_netlist): $(eco13_src)/rtl.applied $(top_sdc) $(wildcard constraints/redm_top/*.sdc) tools/synth.tcl \
		tools/eco_tools.mk
	$(call synthesize_eco,$(eco13_src)/rtl,$(top_sdc),$(eco13_synth),eco13)
