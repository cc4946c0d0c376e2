# Implementation flow of cloister_srp on ORFS (asap7)

FLOW_HOME ?= /opt/orfs/flow
WORK_HOME ?= $(CURDIR)/build/flow
FLOW_VARIANT ?= base
NUM_CORES ?= 8
PYTHON ?= python3

# The platform's list is replaced on the command line, since the platform overwrites the variable.
# One list holds for every stage, and no script places a barred cell by name. The platform bars the
# cells of fractional drive (*x1p*, *xp*: HB4xp67, INVxp33 and the like) "to ease congestion", as its
# config.mk says; we keep that bar. ICG cells come only from synthesis' clock gating and the RTL's gate
# wrappers. DFFHQx4 has no scan twin, and the scan flops stay barred only until they are swapped in.
PLATFORM_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*
SYNTH_DONT_USE = $(PLATFORM_DONT_USE) SDF*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES)

RESULTS = $(WORK_HOME)/results/asap7/cloister_srp/$(FLOW_VARIANT)
LOGS = $(WORK_HOME)/logs/asap7/cloister_srp/$(FLOW_VARIANT)
OPENROAD = openroad -no_splash -no_init -threads $(NUM_CORES)

# Stages are redone when their inputs' content changes, not their dates.
FRESHEN = $(PYTHON) flow/freshen.py --results $(RESULTS) --logs $(LOGS) --var NUM_CORES=$(NUM_CORES) \
	--var 'DONT_USE=$(PLATFORM_DONT_USE)' --var 'SYNTH_DONT_USE=$(SYNTH_DONT_USE)'

.PHONY: freshen synth floorplan place global-place cts global-route route eco final ci-flow check-floorplan report-place \
	report-clock layout-image pictures clean

freshen:
	mkdir -p $(RESULTS) $(LOGS)
	$(FRESHEN) check

synth: freshen
	$(ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' synth
	$(FRESHEN) record
	grep -E "Chip area|cells$$" $(WORK_HOME)/reports/asap7/cloister_srp/$(FLOW_VARIANT)/synth_stat.txt | tail -3

floorplan: synth
	$(ORFS) DONT_USE_CELLS='$(PLATFORM_DONT_USE)' floorplan
	$(FRESHEN) record

global-place: floorplan
	$(ORFS) DONT_USE_CELLS='$(PLATFORM_DONT_USE)' $(RESULTS)/3_3_place_gp.odb
	$(FRESHEN) record

place: global-place
	$(ORFS) DONT_USE_CELLS='$(PLATFORM_DONT_USE)' place
	$(FRESHEN) record

cts: place
	$(ORFS) DONT_USE_CELLS='$(PLATFORM_DONT_USE)' cts
	$(FRESHEN) record

global-route: cts
	$(ORFS) DONT_USE_CELLS='$(PLATFORM_DONT_USE)' $(RESULTS)/5_1_grt.odb
	$(FRESHEN) record

route: global-route
	$(ORFS) DONT_USE_CELLS='$(PLATFORM_DONT_USE)' route
	$(FRESHEN) record

# The closure ECO writes the database that the final stage starts from. It stands in for the flow's own
# step of that name, which only copies 5_route.odb while USE_FILL is off.
eco: route
	$(MAKE) --no-print-directory $(RESULTS)/6_1_fill.odb
	$(FRESHEN) record

$(RESULTS)/6_1_fill.odb: $(RESULTS)/5_route.odb
	rm -f $@ $(RESULTS)/6_1_fill.sdc
	$(ORFS) DONT_USE_CELLS='$(PLATFORM_DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_1_fill
	test -f $@ && test -f $(RESULTS)/6_1_fill.sdc

# Had the flow remade 6_1_fill.odb as its copy, its log would no longer be the ECO's.
final: eco
	$(ORFS) DONT_USE_CELLS='$(PLATFORM_DONT_USE)' finish
	grep -q "after the ECO" $(LOGS)/6_1_fill.log || { echo "final: 6_1_fill.odb is not the closure ECO's database"; exit 1; }
	$(FRESHEN) record

# Timing and clock figures of a database, one corner a session
PARASITICS ?= placement
report-clock:
	for corner in slow fast; do \
		REPORT_DATABASE=$(DATABASE) REPORT_CORNER=$$corner REPORT_PARASITICS=$(PARASITICS) REPORT_SDC=constraints/func.sdc \
		PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) \
		$(OPENROAD) -exit -log $(LOGS)/report_clock_$$corner.log flow/report_clock.tcl > /dev/null || exit 1; \
		grep -E "^REPORT|utilization" $(LOGS)/report_clock_$$corner.log; \
	done

# Layout picture for the README
layout-image:
	klayout -zz -rd gds=$(RESULTS)/6_final.gds -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
		-rd image=runs/layout.png -r flow/layout_image.py

# Placement by unit and the clock tree, for the README
# The script plots with matplotlib inside OpenROAD's Python (Debian package python3-matplotlib).
DATABASE ?= $(RESULTS)/6_final.odb
PICTURES ?= build/pictures
pictures:
	$(OPENROAD) -python -exit flow/unit_image.py --database $(DATABASE) --out $(PICTURES)

# Fails on an unconstrained endpoint, an SDC line that matches nothing, an illegal macro or an open supply.
ci-flow: global-place
	for mode in func shift; do \
		CI_MODE=$$mode CI_SDC=constraints/$$mode.sdc CI_DATABASE=$(RESULTS)/3_3_place_gp.odb FLOW_HOME=$(FLOW_HOME) \
		$(OPENROAD) -exit -log $(LOGS)/ci_check_$$mode.log flow/ci_check.tcl > /dev/null || { grep "^CI:" $(LOGS)/ci_check_$$mode.log; exit 1; }; \
		grep "^CI:" $(LOGS)/ci_check_$$mode.log | tail -1; \
	done
	$(MAKE) --no-print-directory check-floorplan DATABASE=$(RESULTS)/3_3_place_gp.odb

DATABASE ?= $(RESULTS)/3_place.odb
report-place:
	REPORT_DATABASE=$(DATABASE) REPORT_SDC=constraints/func.sdc FLOW_HOME=$(FLOW_HOME) \
		$(OPENROAD) -exit -log $(LOGS)/report_placed.log flow/report_placed.tcl > /dev/null
	grep -E "^REPORT|utilization" $(LOGS)/report_placed.log

check-floorplan:
	$(OPENROAD) -python -exit scripts/check_floorplan.py \
		--database $(DATABASE) --config flow/config.mk \
		--synth-stat $(WORK_HOME)/reports/asap7/cloister_srp/$(FLOW_VARIANT)/synth_stat.txt

clean:
	rm -rf $(WORK_HOME)/results/asap7/cloister_srp/$(FLOW_VARIANT) $(WORK_HOME)/logs/asap7/cloister_srp/$(FLOW_VARIANT) \
		$(WORK_HOME)/reports/asap7/cloister_srp/$(FLOW_VARIANT) $(WORK_HOME)/objects/asap7/cloister_srp/$(FLOW_VARIANT)

# Speed grades
# One database signs off at 1.25 GHz and at 1.125 GHz. GRADE picks the constraints, the locked limits,
# the sign-off configuration and its output folder for the checks that depend on the clock.
GRADES = 1250 1125
GRADE ?= 1250
SDC_1250 = constraints/func_1250.sdc
SDC_1125 = constraints/func.sdc
LIMITS_1250 = signoff/cloister_srp_1250.limits.toml
LIMITS_1125 = signoff/cloister_srp.limits.toml
CONFIG_1250 = signoff/cloister_srp_1250.toml
CONFIG_1125 = signoff/cloister_srp.toml
SIGNOFF_OUT_1250 ?= build/signoff/cloister_srp_1250
SIGNOFF_OUT_1125 ?= build/signoff/cloister_srp

# Hand-off views
# Each timing model is written in a session of its own, since with several corners loaded the fast
# model takes the slow clock-to-output. Parasitics are sign-off's extraction of each corner when it
# is newer than the database, and otherwise the flow's own.
# Two more sessions a corner time the block and the model in the model check's context, and each port
# where the model is optimistic gets the difference as margin in the hand-off model.
# The models are written once, in the context of HANDOFF_GRADE. Their arcs do not depend on the
# period, and the model check times them at both grades. The SDC is written for each grade and for shift.
HANDOFF_DIR ?= build/handoff
HANDOFF_DATABASE ?= $(RESULTS)/6_final.odb
HANDOFF_EXTRACTION ?= build/signoff/cloister_srp/parasitics
HANDOFF_GRADE ?= 1250
HANDOFF_CONSTRAINTS = $(foreach grade,$(GRADES),$(basename $(notdir $(SDC_$(grade))))) shift
HANDOFF_ENVIRONMENT = HANDOFF_DATABASE=$(HANDOFF_DATABASE) HANDOFF_DIR=$(HANDOFF_DIR) FLOW_HOME=$(FLOW_HOME) \
	HANDOFF_SDC=$(SDC_$(HANDOFF_GRADE)) HANDOFF_LIMITS=$(LIMITS_$(HANDOFF_GRADE))
.PHONY: handoff
handoff:
	mkdir -p $(HANDOFF_DIR)/logs
	rm -f $(HANDOFF_DIR)/cloister_srp* $(HANDOFF_DIR)/logs/*
	cp $(dir $(HANDOFF_DATABASE))6_final.gds $(HANDOFF_DIR)/cloister_srp.gds
	cp $(dir $(HANDOFF_DATABASE))scan_chains.txt $(HANDOFF_DIR)/cloister_srp_scan_chains.txt
	for corner in SS TT FF; do \
		spef=$(HANDOFF_EXTRACTION)/$$corner.spef; \
		test $$spef -nt $(HANDOFF_DATABASE) || spef=$(basename $(HANDOFF_DATABASE)).spef; \
		test $$spef -nt $(HANDOFF_DATABASE) || { echo "handoff: no extraction of $$corner newer than the database"; exit 1; }; \
		echo "handoff: $$corner parasitics from $$spef"; \
		cp $$spef $(HANDOFF_DIR)/cloister_srp_$$corner.spef; \
	done
	$(HANDOFF_ENVIRONMENT) $(OPENROAD) -exit -log $(HANDOFF_DIR)/logs/views.log flow/handoff_views.tcl > /dev/null \
		|| { tail -5 $(HANDOFF_DIR)/logs/views.log; exit 1; }
	for constraints in $(HANDOFF_CONSTRAINTS); do \
		$(HANDOFF_ENVIRONMENT) HANDOFF_CONSTRAINTS=$$constraints $(OPENROAD) -exit -log $(HANDOFF_DIR)/logs/sdc_$$constraints.log \
			flow/handoff_sdc.tcl > /dev/null || { tail -5 $(HANDOFF_DIR)/logs/sdc_$$constraints.log; exit 1; }; \
	done
	for corner in SS TT FF; do \
		$(HANDOFF_ENVIRONMENT) HANDOFF_CORNER=$$corner $(OPENROAD) -exit -log $(HANDOFF_DIR)/logs/slews_$$corner.log flow/handoff_slews.tcl \
			> /dev/null || { tail -5 $(HANDOFF_DIR)/logs/slews_$$corner.log; exit 1; }; \
		$(HANDOFF_ENVIRONMENT) HANDOFF_CORNER=$$corner $(OPENROAD) -exit -log $(HANDOFF_DIR)/logs/model_$$corner.log flow/handoff.tcl \
			> /dev/null || { tail -5 $(HANDOFF_DIR)/logs/model_$$corner.log; exit 1; }; \
		for side in block model; do \
			$(HANDOFF_ENVIRONMENT) HANDOFF_CORNER=$$corner HANDOFF_SIDE=$$side $(OPENROAD) -exit \
				-log $(HANDOFF_DIR)/logs/margins_$${side}_$$corner.log flow/handoff_margins.tcl \
				> /dev/null || { tail -5 $(HANDOFF_DIR)/logs/margins_$${side}_$$corner.log; exit 1; }; \
		done; \
	done
	grep -h "^handoff:" $(HANDOFF_DIR)/logs/*.log
	ls $(HANDOFF_DIR)

# Model check and readback of the hand-off views
# Each corner has a block session and then a model session, which reads the block's mean arrival.
# Outputs of an earlier check are removed first, so a failed block session cannot leave its
# corner's model compared against old figures. make model-check runs model-check-grade at each grade,
# with the grade's period and port budgets.
MODEL_CHECK_DATABASE ?= $(HANDOFF_DATABASE)
MODEL_CHECK_EXTRACTION ?= $(HANDOFF_EXTRACTION)
MODEL_CHECK_OUT ?= $(HANDOFF_DIR)/model_check/$(GRADE)
MODEL_CHECK_THREADS ?= 2
MODEL_CHECK_OPENROAD = openroad -no_splash -no_init -threads $(MODEL_CHECK_THREADS) -exit
MODEL_CHECK_ENVIRONMENT = MODEL_CHECK_DATABASE=$(MODEL_CHECK_DATABASE) MODEL_CHECK_EXTRACTION=$(MODEL_CHECK_EXTRACTION) \
	MODEL_CHECK_OUT=$(MODEL_CHECK_OUT) MODEL_CHECK_LIMITS=$(LIMITS_$(GRADE)) HANDOFF_DIR=$(HANDOFF_DIR) FLOW_HOME=$(FLOW_HOME)
.PHONY: model-check model-check-grade handoff-readback
model-check:
	@status=0; \
	for grade in $(GRADES); do \
		$(MAKE) --no-print-directory model-check-grade GRADE=$$grade || status=1; \
	done; \
	exit $$status

model-check-grade:
	@test -n "$(LIMITS_$(GRADE))" || { echo "model-check: no grade $(GRADE), only $(GRADES)"; exit 1; }
	@mkdir -p $(MODEL_CHECK_OUT)
	@rm -f $(MODEL_CHECK_OUT)/*.tsv $(MODEL_CHECK_OUT)/*.txt $(MODEL_CHECK_OUT)/*.log $(MODEL_CHECK_OUT)/*.out
	@echo "model-check: grade $(GRADE), $(LIMITS_$(GRADE))"
	@status=0; \
	for corner in SS TT FF; do \
		for side in block model; do \
			$(MODEL_CHECK_ENVIRONMENT) MODEL_CHECK_CORNER=$$corner MODEL_CHECK_SIDE=$$side \
				$(MODEL_CHECK_OPENROAD) -log $(MODEL_CHECK_OUT)/$${side}_$$corner.log scripts/model_check.tcl \
				> $(MODEL_CHECK_OUT)/$${side}_$$corner.out 2>&1 \
				|| { status=1; grep "^model_check:" $(MODEL_CHECK_OUT)/$${side}_$$corner.log || tail -3 $(MODEL_CHECK_OUT)/$${side}_$$corner.out; \
					echo "model-check: $$corner $$side session FAILED"; break; }; \
			grep "^model_check:" $(MODEL_CHECK_OUT)/$${side}_$$corner.log; \
		done; \
	done; \
	exit $$status

# Port arcs of the hand-off models against release 1.2's. Arcs worse by more than 10 ps are listed,
# and fail only with ARC_COMPARE_FLAGS=--fail-over; a missing port or arc always fails.
ARC_COMPARE_MODELS ?= $(HANDOFF_DIR)
ARC_COMPARE_REFERENCE ?= models/reference_1_2
ARC_COMPARE_RELEASES ?= 1.2 to 2.0
ARC_COMPARE_FLAGS ?=
.PHONY: arc-compare
arc-compare:
	$(PYTHON) scripts/arc_compare.py --models $(ARC_COMPARE_MODELS) --reference $(ARC_COMPARE_REFERENCE) $(ARC_COMPARE_FLAGS)

# The arcs that arc-compare names, by port, for the integration notes (a generated file)
ARC_TABLE ?= doc/arc_changes_2_0.rst
.PHONY: arc-table
arc-table:
	$(PYTHON) scripts/arc_compare.py --models $(ARC_COMPARE_MODELS) --reference $(ARC_COMPARE_REFERENCE) \
		--releases '$(ARC_COMPARE_RELEASES)' --table $(ARC_TABLE)

# The LEF abstract against 1.1's: outline and every pin equal, everything else that differs listed
LEF_REFERENCE ?= models/reference_1_1/cloister_srp.lef
.PHONY: lef-compare
lef-compare:
	$(PYTHON) scripts/lef_compare.py $(HANDOFF_DIR)/cloister_srp.lef $(LEF_REFERENCE) --report $(HANDOFF_DIR)/lef_compare.txt

HANDOFF_READBACK_OUT ?= $(HANDOFF_DIR)/readback
handoff-readback:
	@mkdir -p $(HANDOFF_READBACK_OUT)
	@rm -f $(HANDOFF_READBACK_OUT)/*
	@HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_READBACK_OUT=$(HANDOFF_READBACK_OUT) HANDOFF_LIMITS=$(LIMITS_$(GRADE)) \
		FLOW_HOME=$(FLOW_HOME) $(MODEL_CHECK_OPENROAD) -log $(HANDOFF_READBACK_OUT)/readback.log flow/handoff_readback.tcl \
		> $(HANDOFF_READBACK_OUT)/readback.out 2>&1 \
		|| { grep "^handoff_readback:" $(HANDOFF_READBACK_OUT)/readback.log || tail -3 $(HANDOFF_READBACK_OUT)/readback.out; exit 1; }
	@grep "^handoff_readback:" $(HANDOFF_READBACK_OUT)/readback.log

# Tests and sign-off
SIGNOFF_CONFIG = signoff/cloister_srp.toml
SIGNOFF_JOBS ?= 8
UNIT_BENCHES = srp_lane srp_power srp_regfile srp_sram srp_sequencer
srp_lane_FILES = rtl/srp_lane.sv
srp_power_FILES = rtl/srp_power_table.sv rtl/srp_power.sv
srp_regfile_FILES = rtl/srp_regfile.sv
srp_sequencer_FILES = rtl/srp_sequencer.sv
srp_sram_FILES = rtl/srp_sram_256x64.sv rtl/srp_sram_256x128.sv models/fakeram_256x64.sv models/fakeram_256x128.sv

.PHONY: model-test unit-test signoff-function signoff-early ci

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py tests/test_grades.py

unit-test: reset-start
	mkdir -p build/unit
	$(foreach unit,$(UNIT_BENCHES),rm -rf build/unit/$(unit) && \
		verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module $(unit)_tb \
			--Mdir build/unit/$(unit) tests/unit/$(unit)_tb.sv $($(unit)_FILES) > build/unit/$(unit).log 2>&1 && \
		build/unit/$(unit)/V$(unit)_tb > build/unit/$(unit).result && \
		grep -H "BENCH PASS" build/unit/$(unit).result &&) true

# The whole block from random start states: each seed gives every register, latch and SRAM word a
# new random value at time 0, and each run applies rst_n, rst_csr_n or both at their minimum lengths.
RESET_START_SEEDS ?= $(shell seq 1 64)
RESET_START_FILES = $(filter rtl/%.sv,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")) \
	models/fakeram_256x64.sv models/fakeram_256x128.sv

.PHONY: reset-start
reset-start:
	mkdir -p build/unit
	rm -rf build/unit/srp_reset_start build/unit/srp_reset_start.result
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --top-module srp_reset_start_tb \
		--Mdir build/unit/srp_reset_start tests/unit/srp_reset_start_tb.sv $(RESET_START_FILES) \
		> build/unit/srp_reset_start.log 2>&1
	@failed=0; runs=0; \
	for seed in $(RESET_START_SEEDS); do for reset in core csr both; do \
		runs=$$((runs + 1)); \
		build/unit/srp_reset_start/Vsrp_reset_start_tb +verilator+rand+reset+2 +verilator+seed+$$seed +reset=$$reset \
			> build/unit/srp_reset_start.run 2>&1; \
		if grep -q "BENCH PASS" build/unit/srp_reset_start.run; then \
			echo "seed $$seed reset=$$reset: pass" >> build/unit/srp_reset_start.result; \
		else \
			failed=$$((failed + 1)); echo "seed $$seed reset=$$reset: FAIL" >> build/unit/srp_reset_start.result; \
			grep -m3 "ERROR" build/unit/srp_reset_start.run | sed "s/^/  seed $$seed reset=$$reset: /" | tee -a build/unit/srp_reset_start.result; \
		fi; \
	done; done; \
	echo "reset-start: $$((runs - failed)) of $$runs runs pass" | tee -a build/unit/srp_reset_start.result; \
	test $$runs -gt 0 && test $$failed -eq 0

signoff-function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

signoff-early: global-place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(RESULTS)/3_3_place_gp.odb --out build/signoff/early
	signoff run $(CONFIG_1250) -j $(SIGNOFF_JOBS) --early $(RESULTS)/3_3_place_gp.odb --out build/signoff/early_1250

# The README's test command. Every step runs, and the last line counts them.
ci:
	@passed=0; failed=0; \
	for step in model-test unit-test signoff-function ci-flow signoff-early; do \
		echo "ci: $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Project checks on the final database
# Each prints its figure and fails when its target is missed or it cannot run. The variables point
# them at another database. Checks whose figure depends on the clock take GRADE, and project-checks
# runs them at each grade.
CHECKS ?= build/checks
CHECK_DATABASE ?= $(RESULTS)/6_final.odb
CHECK_SIGNOFF ?= $(SIGNOFF_OUT_$(GRADE))
CHECK_BENCH ?= .
CHECK_THREADS ?= 4
CHECK_OPENROAD = openroad -no_splash -no_init -threads $(CHECK_THREADS) -exit
CHECK_ENVIRONMENT = CHECK_DATABASE=$(CHECK_DATABASE) CHECK_SDC=$(SDC_$(GRADE)) CHECK_LIMITS=$(LIMITS_$(GRADE)) \
	FLOW_HOME=$(FLOW_HOME)
CHECK_PYTHON = CHECK_THREADS=$(CHECK_THREADS) FLOW_HOME=$(FLOW_HOME) $(PYTHON)

.PHONY: scan-shift four-state clock-report clock-groups vt-mix idle-power idle-census idle-split leakage \
	output-slew sram-power grade project-checks

grade:
	@test -n "$(SDC_$(GRADE))" || { echo "no grade $(GRADE), only $(GRADES)"; exit 1; }

scan-shift:
	$(CHECK_PYTHON) scripts/scan_shift.py $(CHECK_DATABASE) --folder $(CHECKS)/scan_shift

four-state: grade
	$(CHECK_PYTHON) scripts/four_state.py $(CHECK_DATABASE) --folder $(CHECKS)/four_state --sdc $(SDC_$(GRADE))

# One session a corner, and the floorplan's utilization as check-floorplan measures it
clock-report: grade
	@mkdir -p $(CHECKS)
	@status=0; \
	for corner in SS TT FF; do \
		$(CHECK_ENVIRONMENT) CHECK_CORNER=$$corner $(CHECK_OPENROAD) -log $(CHECKS)/clock_report_$(GRADE)_$$corner.log \
			scripts/clock_report.tcl > /dev/null || status=1; \
		grep "^clock_report:" $(CHECKS)/clock_report_$(GRADE)_$$corner.log || status=1; \
	done; \
	$(MAKE) --no-print-directory check-floorplan DATABASE=$(CHECK_DATABASE) NUM_CORES=$(CHECK_THREADS) \
		> $(CHECKS)/floorplan.log 2>&1; \
	grep "utilization" $(CHECKS)/floorplan.log || status=1; \
	if grep -q "FAIL utilization" $(CHECKS)/floorplan.log; then status=1; fi; \
	exit $$status

vt-mix:
	$(CHECK_PYTHON) scripts/vt_mix.py $(CHECK_DATABASE) --folder $(CHECKS)/vt_mix

# The chip adopted release 1.2 for its idle power, so at 1.125 GHz idle must also stay within 1.2's
# own target of 1.779 mW at SS.
IDLE_MAX_MW_1125 = 1.779
idle-power: grade
	$(CHECK_PYTHON) scripts/idle_power.py $(CHECK_DATABASE) --folder $(CHECKS)/idle_power --bench $(CHECK_BENCH) \
		--sdc $(SDC_$(GRADE)) $(if $(IDLE_MAX_MW_$(GRADE)),--idle-max-mw $(IDLE_MAX_MW_$(GRADE)))

# Registers clocked in the idle window of the workload, against scripts/wake_set.txt. It also takes a netlist (.v).
idle-census: grade
	$(CHECK_PYTHON) scripts/idle_census.py $(CHECK_DATABASE) --folder $(CHECKS)/idle_census --bench $(CHECK_BENCH) \
		--sdc $(SDC_$(GRADE))

# Idle and full-load power by register group and clock-tree level. It is not one of project-checks.
idle-split:
	$(PYTHON) scripts/idle_split.py $(CHECK_DATABASE) --folder $(CHECKS)/idle_split --bench $(CHECK_BENCH)

# A study of skew, not a check: each clock's sinks grouped by the clock gates above them, with the
# earliest and latest sinks' clock paths, one session a corner
clock-groups:
	@mkdir -p $(CHECKS)
	@status=0; \
	for corner in SS TT FF; do \
		$(CHECK_ENVIRONMENT) CHECK_CORNER=$$corner $(CHECK_OPENROAD) -log $(CHECKS)/clock_groups_$$corner.log \
			scripts/clock_groups.tcl > /dev/null || status=1; \
		grep "^clock_groups:" $(CHECKS)/clock_groups_$$corner.log | grep -v "^clock_groups:    " || status=1; \
	done; \
	exit $$status

# Before recovery is the closure ECO's database, 6_1_fill.odb, which the final stage starts from.
LEAKAGE_BEFORE ?= $(RESULTS)/6_1_fill.odb
leakage:
	@mkdir -p $(CHECKS)
	@status=0; \
	CHECK_DATABASE=$(LEAKAGE_BEFORE) FLOW_HOME=$(FLOW_HOME) $(CHECK_OPENROAD) -log $(CHECKS)/leakage_before.log \
		scripts/leakage.tcl > /dev/null || status=1; \
	grep -E "^(database|leakage)" $(CHECKS)/leakage_before.log || status=1; \
	$(CHECK_ENVIRONMENT) $(CHECK_OPENROAD) -log $(CHECKS)/leakage.log scripts/leakage.tcl > /dev/null || status=1; \
	grep -E "^(database|leakage)" $(CHECKS)/leakage.log || status=1; \
	exit $$status

# Data slew at each output port at SS, worst first
output-slew: grade
	@mkdir -p $(CHECKS)
	@$(CHECK_ENVIRONMENT) $(CHECK_OPENROAD) -log $(CHECKS)/output_slew_$(GRADE).log scripts/output_slew.tcl > /dev/null; \
	status=$$?; grep "^output_slew:" $(CHECKS)/output_slew_$(GRADE).log || status=1; \
	exit $$status

# Reads the instance power of the grade's sign-off run, so it follows that run.
sram-power: grade
	$(PYTHON) scripts/sram_power.py --signoff $(CHECK_SIGNOFF) --limits $(LIMITS_$(GRADE))

# Each check whose figure depends on the clock runs at every grade, the others once at GRADE. Every
# check runs, and the summary is kept in $(CHECKS)/verdicts.txt.
PROJECT_CHECKS = scan-shift four-state $(foreach grade,$(GRADES),clock-report/$(grade)) vt-mix \
	$(foreach grade,$(GRADES),idle-power/$(grade)) idle-census $(foreach grade,$(GRADES),output-slew/$(grade)) \
	leakage $(foreach grade,$(GRADES),sram-power/$(grade))
project-checks:
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/verdicts.txt
	@passed=0; failed=0; \
	for step in $(PROJECT_CHECKS); do \
		check=$${step%/*}; grade=$${step#*/}; \
		test "$$check" = "$$step" && grade=$(GRADE); \
		echo "project-checks: $$check at $$grade"; \
		if $(MAKE) --no-print-directory $$check GRADE=$$grade; then \
			passed=$$((passed + 1)); echo "project-checks: $$check at $$grade passed" >> $(CHECKS)/verdicts.txt; \
		else \
			failed=$$((failed + 1)); echo "project-checks: $$check at $$grade FAILED" | tee -a $(CHECKS)/verdicts.txt; \
		fi; \
	done; \
	echo "project-checks: $$passed passed, $$failed failed" | tee -a $(CHECKS)/verdicts.txt; \
	test $$failed -eq 0

# The whole sign-off: every stage to GDS, the sign-off command at each grade on the one database, the
# hand-off views with their model check, and the project's own checks. Every step runs, and the last
# lines are the verdicts.
.PHONY: signoff signoff-grades views verdicts
signoff: final
	@status=0; \
	$(MAKE) --no-print-directory signoff-grades || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory project-checks || status=1; \
	$(MAKE) --no-print-directory verdicts; \
	exit $$status

signoff-grades:
	@status=0; \
	$(foreach grade,$(GRADES),signoff run $(CONFIG_$(grade)) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT_$(grade)) --record || status=1;) \
	exit $$status

views:
	@mkdir -p $(HANDOFF_DIR)
	@rm -f $(HANDOFF_DIR)/verdicts.txt
	@status=0; \
	for step in handoff model-check arc-compare lef-compare; do \
		if $(MAKE) --no-print-directory $$step; then \
			echo "views: $$step passed" >> $(HANDOFF_DIR)/verdicts.txt; \
		else \
			status=1; echo "views: $$step FAILED" | tee -a $(HANDOFF_DIR)/verdicts.txt; \
		fi; \
	done; \
	exit $$status

# The verdict of each sign-off run, each hand-off step and each project check, as last run
verdicts:
	@$(foreach grade,$(GRADES),echo "signoff: $(CONFIG_$(grade)) $$(grep -m1 -o '"verdict": "[A-Z]*"' \
		$(SIGNOFF_OUT_$(grade))/report.json 2> /dev/null || echo 'has no report')";)
	@cat $(HANDOFF_DIR)/verdicts.txt 2> /dev/null || echo "views: no verdicts in $(HANDOFF_DIR)"
	@cat $(CHECKS)/verdicts.txt 2> /dev/null || echo "project-checks: no verdicts in $(CHECKS)"
