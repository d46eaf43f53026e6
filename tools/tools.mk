FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= /usr/local/bin/laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

# short excerpts of each run's log are kept beside these files
TOOL_LOGS = tools/logs

# synthesis: $(call synthesize,top,sdc,folder)
define synthesize
	mkdir -p $(3)
	$(SYNTH_TOOL) --run-record $(3)/run.json tools/synth.tcl $(1) $(2) $(3) $(THREADS) > $(3)/synth.log 2>&1 \
		|| { tail -20 $(3)/synth.log; exit 1; }
	mkdir -p $(TOOL_LOGS)
	grep -h -E 'FLOW-04[0-6]|PROOF-001|Warning' $(3)/synth.log | tee $(TOOL_LOGS)/$(1)_synth.txt
endef

# OpenROAD-flow-scripts with the router as its tool: $(call flow,level,targets)
# The netlist and constraints are handed in as 1_2_yosys.v and 1_2_yosys.sdc, and -o
# keeps the flow from synthesizing them again.
flow_dir = $(CURDIR)/build/$(1)
flow_results = $(call flow_dir,$(1))/results
define flow
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
		WORK_HOME=$(call flow_dir,$(1)) \
		RESULTS_DIR=$(call flow_results,$(1)) \
		LOG_DIR=$(call flow_dir,$(1))/logs \
		REPORTS_DIR=$(call flow_dir,$(1))/reports \
		OBJECTS_DIR=$(call flow_dir,$(1))/objects \
		OPENROAD_EXE=$(PNR_TOOL) NUM_CORES=$(THREADS) \
		-o $(call flow_results,$(1))/1_2_yosys.v -o $(call flow_results,$(1))/1_2_yosys.sdc \
		$(2)
endef

# placement figures of a level's run: $(call place_excerpt,level)
define place_excerpt
	mkdir -p $(TOOL_LOGS)
	grep -h -E '^\[INFO (TAP-000[45]|GPL-010[67]|GPL-10(0[234]|1[3489])|DPL-000[6-9])\]|^scan swap|^Design area' \
		$(call flow_dir,$(1))/logs/2_1_floorplan.log $(call flow_dir,$(1))/logs/2_3_floorplan_tapcell.log \
		$(call flow_dir,$(1))/logs/3_3_place_gp.log > $(TOOL_LOGS)/$(1)_place.txt
endef

# DEF beside each stage's database: $(call stage_def,odb,def)
define stage_def
	ODB_FILE=$(1) DEF_FILE=$(2) $(PNR_TOOL) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl > $(2).log 2>&1 \
		|| { tail -20 $(2).log; exit 1; }
endef

# gate-level and testbench simulation: $(call simulate,file list,top,seed)
simulate = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3)

# equivalence of a stage's netlist with the RTL, scan held off: $(call prove,top,odb,folder)
# The checker refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real folder behind build/ with the inputs in in/.
slow_libs = $(foreach vt,LVT SLVT,$(foreach kind,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,\
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(kind)))
macro_libs = $(foreach macro,fakeram_256x128 fakeram7_128x64 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
comma = ,
define prove
	rm -rf $(3) && mkdir -p $(3)/in
	$(SYNTH_TOOL) ref --top $(1) -y rtl $(foreach lib,$(slow_libs) $(macro_libs),--lib $(lib)) \
		-o $(3)/in/ref.v --findings $(3)/in/ref.found rtl/$(1).sv > $(3)/ref.log 2>&1 \
		|| { tail -20 $(3)/ref.log; exit 1; }
	ODB_FILE=$(2) VERILOG_FILE=$(3)/in/net.v $(PNR_TOOL) -exit -no_init $(FLOW_HOME)/scripts/write_verilog.tcl \
		> $(3)/net.log 2>&1 || { tail -20 $(3)/net.log; exit 1; }
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: '$(1)'" \
		"verilog_design2_top: '$(1)'" \
		"liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(slow_libs) $(macro_libs),'$(lib)'))]" \
		"mode: replace" \
		"golden_x: dont_care" \
		"coarse_cells: true" \
		"clock: ['clk']" \
		"constants: {scan_en: 0}" \
		"budget_wall_s: 900" \
		"report_json: 'report.json'" \
		"log_file: 'eqcheck.log'" > $(3)/job.yaml
	cd $$(readlink -f $(3)) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	mkdir -p $(TOOL_LOGS)
	grep -h -o 'Verdict: .*' $(3)/run.log | tee $(TOOL_LOGS)/$(1)_equiv.txt
endef

# flow gate on a stage's database: $(call check_stage,level,stage,sdc)
check_stage = CHECK_STAGE=$(2) CHECK_SDC=$(3) $(call flow,$(1),run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_placed.tcl \
	RUN_LOG_NAME_STEM=3_check_$(basename $(notdir $(3)))) | grep -E 'placed design|faults|warnings while|not clean|Error' >> $(TOOL_LOGS)/$(1)_place.txt

# an odb script outside the flow, reading its settings from the environment: $(call odb_script,script,log)
define odb_script
	$(PNR_TOOL) -exit -no_init $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# figures of a level's run from placement repair to detailed route: $(call route_excerpt,level)
define route_excerpt
	mkdir -p $(TOOL_LOGS)
	grep -h -E '^\[INFO (CTS-0901|GRT-0018|RSZ-0032)\]|^(scan|macro clock)|^Design area|^Total +[0-9]' \
		$(call flow_dir,$(1))/logs/3_4_place_resized.log $(call flow_dir,$(1))/logs/4_1_cts.log \
		$(call flow_dir,$(1))/logs/5_1_grt.log > $(TOOL_LOGS)/$(1)_route.txt
	grep -h 'DRT-0199' $(call flow_dir,$(1))/logs/5_2_route.log | tail -1 >> $(TOOL_LOGS)/$(1)_route.txt
	grep -A2 -E 'report_(tns|worst_slack)$$' $(call flow_dir,$(1))/reports/6_finish.rpt | grep -E '^(tns|worst)' >> $(TOOL_LOGS)/$(1)_route.txt
endef
