# synthesis of the top with the partition as a black box: $(call synthesize_top,sdc,folder)
define synthesize_top
	mkdir -p $(2)
	$(SYNTH_TOOL) --run-record $(2)/run.json tools/synth.tcl redm_top $(1) $(2) $(THREADS) redm_antenna \
		> $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	mkdir -p $(TOOL_LOGS)
	grep -h -E 'FLOW-04[0-6]|PROOF-001|Warning' $(2)/synth.log | tee $(TOOL_LOGS)/redm_top_synth.txt
endef

# figures of the top's run from scan stitching to detailed route: $(call top_route_excerpt)
define top_route_excerpt
	mkdir -p $(TOOL_LOGS)
	grep -h -E '^\[INFO (CTS-0901|GRT-0018|RSZ-0032)\]|^(scan (segments|enable)|clock (trunk|balance)|memory clock)|^Design area|^Total +[0-9]' \
		$(call flow_dir,redm_top)/logs/3_4_place_resized.log $(call flow_dir,redm_top)/logs/4_1_cts.log \
		$(call flow_dir,redm_top)/logs/5_1_grt.log > $(TOOL_LOGS)/redm_top_route.txt
	grep -h 'DRT-0199' $(call flow_dir,redm_top)/logs/5_2_route.log | tail -1 >> $(TOOL_LOGS)/redm_top_route.txt
	grep -A2 -E 'report_(tns|worst_slack)$$' $(call flow_dir,redm_top)/reports/6_finish.rpt | grep -E '^(tns|worst)' \
		>> $(TOOL_LOGS)/redm_top_route.txt
endef
