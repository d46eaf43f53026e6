# reach of a fix through the spares on the 1.1 GHz top
.PHONY: spares-reach-1100

g11t_register_pattern = ^(SDFH|DFFHQN|DFFASRHQN)

spares-reach-1100: $(g11t_spares)/reach.json

# The flow's own 6_final.spef is the router's extraction, which read the
# 1.2 top's register slack in the functional mode 8 ps lower than sign-off's
# at the median (from 16 ps lower to 8 ps higher). The final DEF is therefore
# extracted here as sign-off extracts it.
$(g11t_spares)/final.spef: $(g11t_results)/6_final.def flow/scripts/extract_parasitics.tcl
	mkdir -p $(@D)
	PLATFORM_DIR=$(eco_kit) EXTRACT_LEFS="$(g11t_lefs)" EXTRACT_DEF=$< EXTRACT_SPEF=$@ \
		openroad -no_splash -exit flow/scripts/extract_parasitics.tcl > $(g11t_spares)/extract.log 2>&1 \
		|| { tail -20 $(g11t_spares)/extract.log; exit 1; }

# A metal-only fix must hold in every mode, so each register takes its worst
# slack over all five. Shift is timed at 10 ns and set none on the first
# trial.
g11t_reach_modes = func capture mbist jtag shift
g11t_reach_slacks = $(foreach mode,$(g11t_reach_modes),$(g11t_spares)/slack_$(mode).txt)

$(g11t_reach_slacks): $(g11t_spares)/slack_%.txt: $(g11t_results)/6_final.def $(g11t_spares)/final.spef \
		$(g11t_abstract)/redm_antenna_slow.lib flow/scripts_1100/register_slack.tcl $(g11t_sdcs)
	SLOW_LIB_FILES="$(call g11t_view_libs,slow)" EXTRACT_LEFS="$(g11t_lefs)" EXTRACT_DEF=$< \
		EXTRACT_SPEF=$(g11t_spares)/final.spef SLACK_MODE=$* SLACK_FILE=$@ \
		REGISTER_PATTERN='$(g11t_register_pattern)' \
		openroad -no_splash -exit flow/scripts_1100/register_slack.tcl > $(g11t_spares)/slack_$*.log 2>&1 \
		|| { tail -20 $(g11t_spares)/slack_$*.log; exit 1; }
	tail -n 1 $(g11t_spares)/slack_$*.log

$(g11t_spares)/reach.json: $(g11t_results)/6_final.def $(g11t_spares)/redm_top_spares.csv $(g11t_reach_slacks) \
		scripts/spare_reach.py scripts/spare_plan.py
	python3 scripts/spare_reach.py --def $< \
		$(foreach lef,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
			fakeram7_128x64.lef fakeram7_256x32.lef,--lef $(eco_kit)/lef/$(lef)) --lef $(g11t_abstract)/redm_antenna.lef \
		--spares $(g11t_spares)/redm_top_spares.csv \
		$(foreach mode,$(g11t_reach_modes),--slack $(mode)=$(g11t_spares)/slack_$(mode).txt) \
		--register-pattern '$(g11t_register_pattern)' --out $@
