# project checks on the 1.1 GHz grade's final layouts

.PHONY: checks-top-1100 scan-definition-1100

# the grade's layouts, in this build unless another is given
GRADE_BUILD ?= build
grade_antenna_results = $(GRADE_BUILD)/redm_antenna_1100/results
grade_top_dir = $(GRADE_BUILD)/redm_top_1100
grade_top_results = $(grade_top_dir)/results
grade_antenna_chains = $(GRADE_BUILD)/redm_antenna_1100/redm_antenna.scan
grade_top_chains = $(grade_top_dir)/redm_top.scan

# scan-chain definitions of both grade levels
grade_antenna_scan_definition = build/handoff/redm_antenna_1100/redm_antenna_scan.json
grade_top_scan_definition = build/handoff/redm_top_1100/redm_top_scan.json

scan-definition-1100: $(grade_antenna_scan_definition) $(grade_top_scan_definition)

$(grade_antenna_scan_definition): $(grade_antenna_chains) constraints/redm_antenna_1100/shift.sdc \
		scripts/scan_definition.py
	python3 scripts/scan_definition.py --design redm_antenna --chains $(grade_antenna_chains) \
		--sdc constraints/redm_antenna_1100/shift.sdc --out $@

$(grade_top_scan_definition): $(grade_top_chains) constraints/redm_top_1100/shift.sdc scripts/scan_definition.py
	python3 scripts/scan_definition.py --design redm_top --chains $(grade_top_chains) \
		--sdc constraints/redm_top_1100/shift.sdc --out $@

# every check of the 1.0 top, on the grade's netlists, parasitics, abstract
# and bump points, against the grade's constraints, settings and sign-off
# configuration, with clk at 909 ps in the simulations
checks-top-1100: $(grade_antenna_scan_definition) $(grade_top_scan_definition)
	$(MAKE) -k checks checks_folder=build/checks_1100 \
		ANTENNA_NETLIST=$(grade_antenna_results)/6_final.v ANTENNA_SPEF=$(grade_antenna_results)/6_final.spef \
		TOP_NETLIST=$(grade_top_results)/6_final.v TOP_SPEF=$(grade_top_results)/6_final.spef \
		TOP_DEF=$(grade_top_results)/6_final.def PARTITION_LEF=$(grade_top_dir)/abstract/redm_antenna.lef \
		ANTENNA_SCAN_DEFINITION=$(grade_antenna_scan_definition) TOP_SCAN_DEFINITION=$(grade_top_scan_definition) \
		bump_points=$(grade_top_dir)/reports/bump_points.txt \
		CHECK_CONSTRAINTS=constraints/redm_top_1100 CHECK_FLOW_CONFIG=flow/redm_top_1100/config.mk \
		CHECK_SIGNOFF_CONFIG=signoff/redm_top_1100.common.toml CHECK_CLOCK_PERIOD=0.909
	$(MAKE) check-core-ready NETLIST=$(grade_top_results)/6_final.v
