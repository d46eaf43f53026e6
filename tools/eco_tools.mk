# synthesis of the patched copy of the top, the partition as a black box:
# $(call synthesize_eco,sources,sdc,folder[,excerpt name])
define synthesize_eco
	mkdir -p $(3)
	SYNTH_RTL_DIR=$(1) $(SYNTH_TOOL) --run-record $(3)/run.json tools/synth.tcl redm_top $(2) $(3) $(THREADS) \
		redm_antenna > $(3)/synth.log 2>&1 || { tail -20 $(3)/synth.log; exit 1; }
	mkdir -p $(TOOL_LOGS)
	grep -h -E 'FLOW-04[0-6]|PROOF-001|Warning' $(3)/synth.log | tee $(TOOL_LOGS)/$(or $(4),eco)_synth.txt
endef
