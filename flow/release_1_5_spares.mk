# spare cells of the 1.5 partition, and the reach of a fix through them
.PHONY: spares-antenna-1-5 spares-reach-1-5

a15_spares = build/$(a15)/spares
a15_register_pattern = ^(SDFH|DFFHQN|DFFASRHQN)
a15_spare_lefs = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)

spares-antenna-1-5: $(a15_spares)/summary.json

# The cluster plan is written by the placement stage that makes the spares.
$(a15_spares)/summary.json $(a15_spares)/redm_antenna_spares.csv &: $(a15_results)/6_final.def \
		build/$(a15)/objects/spare/clusters.txt flow/$(a15)/config.mk scripts/partition_spare_report.py \
		scripts/spare_plan.py
	mkdir -p $(a15_spares)
	python3 scripts/partition_spare_report.py --def $< $(foreach lef,$(a15_spare_lefs),--lef $(lef)) \
		--settings flow/$(a15)/config.mk --plan build/$(a15)/objects/spare/clusters.txt \
		--register-pattern '$(a15_register_pattern)' \
		--summary $(a15_spares)/summary.json --list $(a15_spares)/redm_antenna_spares.csv

spares-reach-1-5: $(a15_spares)/reach.json

# The flow's 6_final.spef is the router's own extraction, so the final DEF is
# extracted again as sign-off extracts it.
$(a15_spares)/final.spef: $(a15_results)/6_final.def flow/scripts/extract_parasitics.tcl
	mkdir -p $(@D)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 EXTRACT_LEFS="$(antenna_extract_lefs)" EXTRACT_DEF=$< \
		EXTRACT_SPEF=$@ openroad -no_splash -exit flow/scripts/extract_parasitics.tcl > $(a15_spares)/extract.log 2>&1 \
		|| { tail -20 $(a15_spares)/extract.log; exit 1; }

# A metal-only fix must hold in every mode, so each register takes its worst
# slack over the four.
a15_reach_modes = func capture mbist shift
a15_reach_slacks = $(foreach mode,$(a15_reach_modes),$(a15_spares)/slack_$(mode).txt)

$(a15_reach_slacks): $(a15_spares)/slack_%.txt: $(a15_results)/6_final.def $(a15_spares)/final.spef \
		flow/scripts_1_5/register_slack.tcl constraints/redm_antenna/%.sdc constraints/redm_antenna/interface.sdc
	SLOW_LIB_FILES="$(call antenna_libs,slow)" EXTRACT_LEFS="$(antenna_extract_lefs)" EXTRACT_DEF=$< \
		EXTRACT_SPEF=$(a15_spares)/final.spef SLACK_SDC=constraints/redm_antenna/$*.sdc SLACK_FILE=$@ \
		REGISTER_PATTERN='$(a15_register_pattern)' \
		openroad -no_splash -exit flow/scripts_1_5/register_slack.tcl > $(a15_spares)/slack_$*.log 2>&1 \
		|| { tail -20 $(a15_spares)/slack_$*.log; exit 1; }
	tail -n 1 $(a15_spares)/slack_$*.log

$(a15_spares)/reach.json: $(a15_results)/6_final.def $(a15_spares)/redm_antenna_spares.csv $(a15_reach_slacks) \
		scripts/partition_spare_reach.py scripts/spare_plan.py
	python3 scripts/partition_spare_reach.py --def $< $(foreach lef,$(a15_spare_lefs),--lef $(lef)) \
		--spares $(a15_spares)/redm_antenna_spares.csv \
		$(foreach mode,$(a15_reach_modes),--slack $(mode)=$(a15_spares)/slack_$(mode).txt) \
		--register-pattern '$(a15_register_pattern)' \
		--control u_write_assembler u_command_input u_burst_sequencer u_pilot_packer u_data_packer --out $@

.PHONY: spares-1-5
spares-1-5: spares-antenna-1-5 spares-reach-1-5
