include tools/checks_tools.mk

.PHONY: check-bump-sources checks check-flat-timing check-clock check-vt check-floorplan-top check-scan check-scan-shift \
	check-reset-x check-mbist netlist-top

checks_folder = build/checks
kit_lef = $(FLOW_HOME)/platforms/asap7/lef

# inputs, the final results of both levels unless given on the command line
ANTENNA_NETLIST ?= build/redm_antenna/results/6_final.v
ANTENNA_SPEF ?= build/redm_antenna/results/6_final.spef
TOP_NETLIST ?= build/redm_top/results/6_final.v
TOP_SPEF ?= build/redm_top/results/6_final.spef
TOP_DEF ?= build/redm_top/results/6_final.def
PARTITION_LEF ?= build/redm_top/abstract/redm_antenna.lef

# the speed grade's constraints, settings and clk period (ns), those of the
# 1.0 GHz top unless given on the command line
CHECK_CONSTRAINTS ?= constraints/redm_top
CHECK_FLOW_CONFIG ?= flow/redm_top/config.mk
CHECK_SIGNOFF_CONFIG ?= signoff/redm_top.common.toml
CHECK_CLOCK_PERIOD ?= 1.0

memory_models = $(foreach macro,fakeram_256x128 fakeram7_128x64 fakeram7_256x32,--model models/$(macro).sv)
cells = $(checks_folder)/cells/asap7_cells.v

checks: check-flat-timing check-clock check-vt check-floorplan-top check-scan check-scan-shift \
	check-reset-x check-mbist check-bump-sources

# flat timing of both levels, a session for each mode and corner
flat_runs = $(foreach mode,func shift capture mbist jtag,$(mode)-slow $(mode)-fast)
flat_inputs = FLAT_TOP_NETLIST=$(TOP_NETLIST) FLAT_TOP_SPEF=$(TOP_SPEF) \
	FLAT_PARTITION_NETLIST=$(ANTENNA_NETLIST) FLAT_PARTITION_SPEF=$(ANTENNA_SPEF) \
	FLAT_CLOCK_PERIOD=$(CHECK_CLOCK_PERIOD)

check-flat-timing: $(addprefix flat-timing-,$(flat_runs))

flat-timing-%:
	mkdir -p $(checks_folder)/flat
	$(flat_inputs) FLAT_MODE=$(firstword $(subst -, ,$*)) FLAT_CORNER=$(lastword $(subst -, ,$*)) \
		FLAT_SDC=$(CHECK_CONSTRAINTS)/$(firstword $(subst -, ,$*)).sdc \
		sta -no_init -exit scripts/flat_timing.tcl > $(checks_folder)/flat/$*.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL|setup|hold)' $(checks_folder)/flat/$*.log; exit $$status

# clock insertion and skew over every register sink of both levels
check-clock:
	mkdir -p $(checks_folder)/flat
	$(flat_inputs) FLAT_SDC=$(CHECK_CONSTRAINTS)/func.sdc \
		sta -no_init -exit scripts/flat_clock.tcl > $(checks_folder)/flat/clock.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL|top|u_antenna|clock)' $(checks_folder)/flat/clock.log; exit $$status

check-vt:
	python3 scripts/check_vt.py $(ANTENNA_NETLIST)
	python3 scripts/check_vt.py $(TOP_NETLIST)

check-floorplan-top:
	python3 scripts/check_floorplan.py --level redm_top --def $(TOP_DEF) --config $(CHECK_FLOW_CONFIG) \
		--lef $(PARTITION_LEF) --lef $(kit_lef)/fakeram7_128x64.lef --lef $(kit_lef)/fakeram7_256x32.lef

# scan chains of both levels, and their chain files for the shift simulation
check-scan:
	python3 scripts/check_scan.py --partition $(ANTENNA_NETLIST) --top $(TOP_NETLIST) \
		--chains-out $(checks_folder)/scan/top.json

$(cells): scripts/sim_cells.py
	python3 scripts/sim_cells.py --out $@

# scan-chain definitions of both levels for the hand-off, from the chains of
# the routed databases
.PHONY: scan-definition
antenna_scan_definition = build/handoff/redm_antenna/redm_antenna_scan.json
top_scan_definition = build/handoff/redm_top/redm_top_scan.json

scan-definition: $(antenna_scan_definition) $(top_scan_definition)

$(antenna_scan_definition): $(antenna_chains) constraints/redm_antenna/shift.sdc scripts/scan_definition.py
	python3 scripts/scan_definition.py --design redm_antenna --chains $(antenna_chains) \
		--sdc constraints/redm_antenna/shift.sdc --out $@

$(top_scan_definition): $(top_chains) constraints/redm_top/shift.sdc scripts/scan_definition.py
	python3 scripts/scan_definition.py --design redm_top --chains $(top_chains) \
		--sdc constraints/redm_top/shift.sdc --out $@

# the definitions that the shift check holds the netlists to, unless given on
# the command line
ANTENNA_SCAN_DEFINITION ?= $(antenna_scan_definition)
TOP_SCAN_DEFINITION ?= $(top_scan_definition)

# The chain file is written even when the scan check fails, and marked
# incomplete, so that the shift simulation can refuse it with its own message.
# A trace that disagrees with the scan definition fails the scan check.
check-scan-shift: $(cells) $(ANTENNA_SCAN_DEFINITION) $(TOP_SCAN_DEFINITION)
	mkdir -p $(checks_folder)/scan
	python3 scripts/check_scan.py --partition $(ANTENNA_NETLIST) --definition $(ANTENNA_SCAN_DEFINITION) \
		--chains-out $(checks_folder)/scan/antenna.json > $(checks_folder)/scan/antenna_trace.log 2>&1 \
		|| grep '^FAIL' $(checks_folder)/scan/antenna_trace.log || true
	python3 scripts/scan_shift.py --definition $(ANTENNA_SCAN_DEFINITION) --chains $(checks_folder)/scan/antenna.json \
		--netlist $(ANTENNA_NETLIST) --cells $(cells) $(memory_models) --folder $(checks_folder)/scan_shift/antenna \
		--simulate "$(call check_simulate,scan_shift_tb)"
	python3 scripts/check_scan.py --partition $(ANTENNA_NETLIST) --top $(TOP_NETLIST) --definition $(TOP_SCAN_DEFINITION) \
		--chains-out $(checks_folder)/scan/top.json > $(checks_folder)/scan/top_trace.log 2>&1 \
		|| grep '^FAIL' $(checks_folder)/scan/top_trace.log || true
	python3 scripts/scan_shift.py --definition $(TOP_SCAN_DEFINITION) --chains $(checks_folder)/scan/top.json \
		--netlist $(ANTENNA_NETLIST) --netlist $(TOP_NETLIST) --cells $(cells) $(memory_models) \
		--folder $(checks_folder)/scan_shift/top --simulate "$(call check_simulate,scan_shift_tb)"

# four-state simulation from power-up, each level
check-reset-x: $(cells)
	python3 scripts/reset_x.py --top redm_antenna --netlist $(ANTENNA_NETLIST) --cells $(cells) $(memory_models) \
		--folder $(checks_folder)/reset_x/antenna --simulate "$(call check_simulate,reset_x_tb)" \
		--clock-period $(CHECK_CLOCK_PERIOD)
	python3 scripts/reset_x.py --top redm_top --netlist $(ANTENNA_NETLIST) --netlist $(TOP_NETLIST) \
		--cells $(cells) $(memory_models) --folder $(checks_folder)/reset_x/top \
		--simulate "$(call check_simulate,reset_x_tb)" --clock-period $(CHECK_CLOCK_PERIOD)

# March C- through the TAP, clean and with a stuck bit in a pong macro
check-mbist: $(cells)
	python3 scripts/mbist_sim.py --netlist $(ANTENNA_NETLIST) --netlist $(TOP_NETLIST) --cells $(cells) \
		$(memory_models) --folder $(checks_folder)/mbist --simulate "$(call check_simulate,mbist_tb)" \
		--clock-period $(CHECK_CLOCK_PERIOD)

# the top's supply sources for the IR analysis against the bumps of its layout
# (make bump-sources writes them after a floorplan change)
bump_points = build/redm_top/reports/bump_points.txt

check-bump-sources:
	python3 scripts/bump_sources.py --points $(bump_points) --config $(CHECK_SIGNOFF_CONFIG) --check

bump-sources:
	python3 scripts/bump_sources.py --points $(bump_points) --config signoff/redm_top.common.toml

# a netlist of a top stage before routing, for running the checks early
# (make netlist-top TOP_STAGE=4_cts, then TOP_NETLIST=build/checks/top_4_cts/redm_top.v)
TOP_STAGE ?= 3_3_place_gp

netlist-top: $(checks_folder)/top_$(TOP_STAGE)/redm_top.v

$(checks_folder)/top_%/redm_top.def: build/redm_top/results/%.odb
	mkdir -p $(@D)
	$(call stage_def,$<,$@)

$(checks_folder)/top_%/redm_top.v: $(checks_folder)/top_%/redm_top.def $(PARTITION_LEF)
	NETLIST_DEF=$< NETLIST_FILE=$@ NETLIST_LEFS="$(kit_lef)/asap7_tech_1x_201209.lef \
		$(kit_lef)/asap7sc7p5t_28_L_1x_220121a.lef $(kit_lef)/asap7sc7p5t_28_SL_1x_220121a.lef \
		$(kit_lef)/fakeram7_128x64.lef $(kit_lef)/fakeram7_256x32.lef $(PARTITION_LEF)" \
		openroad -exit -no_init scripts/def_netlist.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# the core reset as seen from pclk leaves its reset synchronizer at any time,
# so it must reach the pclk registers only through a two-flop synchronizer.
# The sign-off command does not judge reset-domain crossings.
.PHONY: check-core-ready check-core-ready-bad-input
check-core-ready:
	@test -n "$(NETLIST)" || { echo "FAIL check-core-ready needs NETLIST, a flat netlist of redm_top"; exit 1; }
	python3 scripts/check_reset_fanout.py --netlist $(NETLIST) --top redm_top \
		--synchronizer u_apb_bridge.u_core_ready --receiver u_apb_bridge.u_core_ready_sync \
		--bypass-select test_mode

# the 1.3 top's routed netlist, from the sources before the mend, must fail it
check-core-ready-bad-input:
	! $(MAKE) --no-print-directory check-core-ready NETLIST=build/redm_top_1_3/results/6_final.v

# the bridge at core resets, with synchronizers whose first stage may take a
# change one edge late: every access that waits at a reset must end with
# PSLVERR or with the core's answer to it. Each seed is a run of its own.
bridge_reset_seeds = 1 2 3
bridge_reset_files = tb/bridge/redm_sync_late.sv $(1)/redm_reset_sync.sv $(1)/redm_apb_bridge.sv \
	tb/bridge/redm_bridge_reset_tb.sv

# $(call bridge_reset_runs,sources,folder,expected exit): every seed must exit so
define bridge_reset_runs
	rm -rf $(2) && mkdir -p $(2)
	printf '$(CURDIR)/%s\n' $(call bridge_reset_files,$(1)) > $(2)/files.f
	for seed in $(bridge_reset_seeds); do \
		(cd $(2) && $(call simulate,files.f,redm_bridge_reset_tb,$$seed)) > $(2)/seed_$$seed.log 2>&1; \
		status=$$?; grep -h -E '^(accesses|all accesses)' $(2)/seed_$$seed.log; \
		test $$status -eq $(3) || { echo "FAIL bridge reset, seed $$seed exited $$status"; exit 1; }; \
	done
endef

.PHONY: check-bridge-reset check-bridge-reset-bad-input
check-bridge-reset: eco17-sources grade17-sources
	$(call bridge_reset_runs,$(eco17_src)/rtl,build/bridge_reset/eco17,0)
	$(call bridge_reset_runs,$(g17_src)/rtl,build/bridge_reset/grade17,0)

# the 1.6 sources, whose reset takes BUSY to DRAIN in one edge, must fail it
check-bridge-reset-bad-input: eco16-sources
	$(call bridge_reset_runs,$(eco16_src)/rtl,build/bridge_reset/eco16,1)

# MBIST_STATUS through the TAP at core resets that fall near a status capture,
# with a stuck bit in every 256x128 macro of u_antenna1 and synchronizers whose
# first stage may take a change one edge late. A capture that reads done 1 must
# hold the run's fail bits, and one that reads done 0 must read 0. The seeds
# share the fall-time sweep, each taking every third point of its 0.25 ns grid.
mbist_reset_folder = build/mbist_reset
mbist_reset_cells = $(mbist_reset_folder)/cells/asap7_cells.v
mbist_reset_seeds = 1 2 3
mbist_reset_rtl = $(filter-out redm_sync.sv,$(notdir $(wildcard rtl/*.sv)))
mbist_reset_files = $(mbist_reset_cells) tb/bridge/redm_sync_late.sv $(addprefix $(1)/,$(mbist_reset_rtl)) \
	models/fakeram_256x128.sv models/fakeram7_128x64.sv models/fakeram7_256x32.sv tb/mbist/redm_mbist_reset_tb.sv

$(mbist_reset_cells): scripts/sim_cells.py
	python3 scripts/sim_cells.py --out $@

# $(call mbist_reset_runs,sources,folder,clk period,pass or fail): every seed must end so,
# and a failing seed must have reported violations
define mbist_reset_runs
	rm -rf $(2) && mkdir -p $(2)
	printf '$(CURDIR)/%s\n' $(call mbist_reset_files,$(1)) > $(2)/files.f
	for seed in $(mbist_reset_seeds); do \
		start=$$(date +%s); \
		(cd $(2) && $(call simulate,files.f,redm_mbist_reset_tb,$$seed) +stuck_macro=u_antenna1.u_bank \
			+period_ns=$(3) +sweep_stride=3 +sweep_offset=$$((seed - 1))) > $(2)/seed_$$seed.log 2>&1; \
		status=$$?; grep -h '^mbist reset:' $(2)/seed_$$seed.log; \
		echo "seed $$seed exited $$status after $$(($$(date +%s) - start)) s"; \
		if [ $(4) = pass ]; then \
			test $$status -eq 0 && grep -q -x 'BENCH PASS' $(2)/seed_$$seed.log; \
		else \
			test $$status -ne 0 && grep -q -E '^mbist reset: .*, violations [1-9][0-9]*$$' $(2)/seed_$$seed.log; \
		fi || { echo "FAIL mbist reset, seed $$seed of $(2) did not $(4)"; exit 1; }; \
	done
endef

.PHONY: check-mbist-reset check-mbist-reset-bad-input check-mbist-reset-all
check-mbist-reset: eco18-sources grade18-sources $(mbist_reset_cells)
	$(call mbist_reset_runs,$(eco18_src)/rtl,$(mbist_reset_folder)/eco18,1.0,pass)
	$(call mbist_reset_runs,$(g18_src)/rtl,$(mbist_reset_folder)/grade18,0.909,pass)

# the 1.7 sources, whose core reset clears the fail bits at once, must fail it
check-mbist-reset-bad-input: eco17-sources $(mbist_reset_cells)
	$(call mbist_reset_runs,$(eco17_src)/rtl,$(mbist_reset_folder)/eco17,1.0,fail)

check-mbist-reset-all: check-mbist-reset check-mbist-reset-bad-input

# APB reads of the descriptor window while all eight generators walk, from
# core resets at a one pclk step: each read must return the stored word and
# wait at most one wait state longer than the most on an idle core.
descriptor_read_folder = build/descriptor_read
descriptor_read_cells = $(descriptor_read_folder)/cells/asap7_cells.v
descriptor_read_seeds = 1 2 3
descriptor_read_fault = tests/faults/descriptor_grant_inverted.patch
descriptor_read_rtl = $(notdir $(wildcard rtl/*.sv))
descriptor_read_files = $(descriptor_read_cells) $(addprefix $(1)/,$(descriptor_read_rtl)) \
	models/fakeram_256x128.sv models/fakeram7_128x64.sv models/fakeram7_256x32.sv \
	tb/descriptor/redm_descriptor_read_tb.sv

$(descriptor_read_cells): scripts/sim_cells.py
	python3 scripts/sim_cells.py --out $@

# $(call descriptor_read_runs,sources,folder,clk period,pass or fail): every
# seed must end so, and a failing seed must have counted reads over the bound
define descriptor_read_runs
	rm -rf $(2) && mkdir -p $(2)
	printf '$(CURDIR)/%s\n' $(call descriptor_read_files,$(1)) > $(2)/files.f
	for seed in $(descriptor_read_seeds); do \
		(cd $(2) && $(call simulate,files.f,redm_descriptor_read_tb,$$seed) +period_ns=$(3)) \
			> $(2)/seed_$$seed.log 2>&1; \
		status=$$?; grep -h '^descriptor reads:' $(2)/seed_$$seed.log; \
		echo "seed $$seed exited $$status"; \
		if [ $(4) = pass ]; then \
			test $$status -eq 0 && grep -q -x 'BENCH PASS' $(2)/seed_$$seed.log; \
		else \
			test $$status -ne 0 && grep -q -E '^descriptor reads: .*, over the bound [1-9][0-9]*,' $(2)/seed_$$seed.log; \
		fi || { echo "FAIL descriptor reads, seed $$seed of $(2) did not $(4)"; exit 1; }; \
	done
endef

.PHONY: check-descriptor-read check-descriptor-read-bad-input check-descriptor-read-all
check-descriptor-read: eco18-sources grade18-sources $(descriptor_read_cells)
	$(call descriptor_read_runs,$(eco18_src)/rtl,$(descriptor_read_folder)/eco18,1.0,pass)
	$(call descriptor_read_runs,$(g18_src)/rtl,$(descriptor_read_folder)/grade18,0.909,pass)

# the 1.8 copy with the round-robin pointer moving only in cycles without a
# grant, so that the lowest requesting port always wins, must fail it
check-descriptor-read-bad-input: eco18-sources $(descriptor_read_cells)
	rm -rf $(descriptor_read_folder)/fault_src && mkdir -p $(descriptor_read_folder)/fault_src
	cp -r $(eco18_src)/rtl $(descriptor_read_folder)/fault_src/
	patch --no-backup-if-mismatch -s -p1 -d $(descriptor_read_folder)/fault_src < $(descriptor_read_fault)
	$(call descriptor_read_runs,$(descriptor_read_folder)/fault_src/rtl,$(descriptor_read_folder)/fault,1.0,fail)

check-descriptor-read-all: check-descriptor-read check-descriptor-read-bad-input
