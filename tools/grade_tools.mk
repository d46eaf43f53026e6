# release 1.4, the 1.1 GHz grade: synthesis and the equivalence proof from a
# patched copy of the sources rather than rtl/

# synthesis of a level from a copy of the sources:
# $(call synthesize_from,sources,top,sdc,folder,excerpt name[,black boxes])
define synthesize_from
	mkdir -p $(4)
	SYNTH_RTL_DIR=$(1) $(SYNTH_TOOL) --run-record $(4)/run.json tools/synth.tcl $(2) $(3) $(4) $(THREADS) $(6) \
		> $(4)/synth.log 2>&1 || { tail -20 $(4)/synth.log; exit 1; }
	mkdir -p $(TOOL_LOGS)
	grep -h -E 'FLOW-04[0-6]|PROOF-001|Warning' $(4)/synth.log | tee $(TOOL_LOGS)/$(5)_synth.txt
endef

# equivalence of a stage's netlist with a copy of the sources, scan held off:
# $(call prove_from,sources,top,odb,folder,excerpt name)
define prove_from
	rm -rf $(4) && mkdir -p $(4)/in
	$(SYNTH_TOOL) ref --top $(2) -y $(1) $(foreach lib,$(slow_libs) $(macro_libs),--lib $(lib)) \
		-o $(4)/in/ref.v --findings $(4)/in/ref.found $(1)/$(2).sv > $(4)/ref.log 2>&1 \
		|| { tail -20 $(4)/ref.log; exit 1; }
	ODB_FILE=$(3) VERILOG_FILE=$(4)/in/net.v $(PNR_TOOL) -exit -no_init $(FLOW_HOME)/scripts/write_verilog.tcl \
		> $(4)/net.log 2>&1 || { tail -20 $(4)/net.log; exit 1; }
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: '$(2)'" \
		"verilog_design2_top: '$(2)'" \
		"liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(slow_libs) $(macro_libs),'$(lib)'))]" \
		"mode: replace" \
		"golden_x: dont_care" \
		"coarse_cells: true" \
		"clock: ['clk']" \
		"constants: {scan_en: 0}" \
		"budget_wall_s: 900" \
		"report_json: 'report.json'" \
		"log_file: 'eqcheck.log'" > $(4)/job.yaml
	cd $$(readlink -f $(4)) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	mkdir -p $(TOOL_LOGS)
	grep -h -o 'Verdict: .*' $(4)/run.log | tee $(TOOL_LOGS)/$(5)_equiv.txt
endef
