# synthesis of the top with the partition as a black box: $(call synthesize_top,sdc,folder)
define synthesize_top
	mkdir -p $(2)
	$(SYNTH_TOOL) --run-record $(2)/run.json tools/synth.tcl redm_top $(1) $(2) $(THREADS) redm_antenna \
		> $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	mkdir -p $(TOOL_LOGS)
	grep -h -E 'FLOW-04[0-6]|PROOF-001|Warning' $(2)/synth.log | tee $(TOOL_LOGS)/redm_top_synth.txt
endef
