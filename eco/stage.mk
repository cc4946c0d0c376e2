# Release 1.1 ECO stage on the routed 1.0 database
# The stage keeps a content hash of its inputs beside its results and runs again only when that
# changes. The start database's stage hashes stand for the whole 1.0 flow behind it.
ECO_CORES ?= 8
ECO_BASE_RESULTS = $(WORK_HOME)/results/asap7/cloister_srp/base
ECO_START ?= $(ECO_BASE_RESULTS)/6_final.odb
ECO_1_1_RESULTS = $(WORK_HOME)/results/asap7/cloister_srp/release_1_1
ECO_1_1_LOGS = $(WORK_HOME)/logs/asap7/cloister_srp/release_1_1
ECO_NETLIST = $(ECO_1_1_RESULTS)/1_2_yosys.v

ECO_1_1_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) FLOW_VARIANT=release_1_1 \
	NUM_CORES=$(ECO_CORES) DONT_USE_CELLS='$(PLATFORM_DONT_USE)'
ECO_1_1_OUTPUTS = $(addprefix $(ECO_1_1_RESULTS)/,6_final.odb 6_final.gds 6_final.v 6_final.def 6_final.sdc \
	6_final.spef scan_chains.txt eco_1_1_removed.txt)
ECO_1_1_HASH = $(ECO_1_1_RESULTS)/eco_1_1.sha256
ECO_1_1_INPUTS = $(dir $(ECO_START))stage_hashes.json $(dir $(ECO_START))scan_chains.txt \
	$(sort $(wildcard eco/*.tcl)) $(ECO_NETLIST) flow/config.mk flow/final_extract.tcl flow/layer_rc.tcl \
	constraints/func.sdc constraints/shift.sdc

# The 1.0 flow makes the start database when it is the default one.
ECO_START_STAGE = $(if $(filter $(ECO_BASE_RESULTS)/6_final.odb,$(ECO_START)),final)

.PHONY: eco-1.1
eco-1.1: $(ECO_START_STAGE) eco-synth
	mkdir -p $(ECO_1_1_RESULTS) $(ECO_1_1_LOGS)
	cat $(ECO_1_1_INPUTS) $(ECO_START) > /dev/null
	hash=$$({ for file in $(ECO_1_1_INPUTS); do echo "$$file"; cat "$$file"; done; \
		echo "ECO_CORES=$(ECO_CORES) DONT_USE=$(PLATFORM_DONT_USE)"; openroad -version; } | sha256sum | cut -d ' ' -f 1); \
	if test "$$hash" = "$$(cat $(ECO_1_1_HASH) 2>/dev/null)" && ls $(ECO_1_1_OUTPUTS) > /dev/null 2>&1; then \
		echo "eco-1.1: up to date"; \
	else \
		rm -f $(ECO_1_1_HASH) $(ECO_1_1_OUTPUTS) $(ECO_1_1_RESULTS)/6_1_merged.gds $(ECO_1_1_LOGS)/eco_1_1.log; \
		$(ECO_1_1_ORFS) ECO_START=$(abspath $(ECO_START)) ECO_NETLIST=$(abspath $(ECO_NETLIST)) \
			run RUN_SCRIPT=$(CURDIR)/eco/release_1_1.tcl RUN_LOG_NAME_STEM=eco_1_1 > /dev/null || \
			{ tail -20 $(ECO_1_1_LOGS)/eco_1_1.log; exit 1; }; \
		grep -q "^eco_1_1: cells added" $(ECO_1_1_LOGS)/eco_1_1.log || { echo "eco-1.1: the stage did not finish"; exit 1; }; \
		$(ECO_1_1_ORFS) do-gds > $(ECO_1_1_LOGS)/eco_1_1_gds.log 2>&1 || { tail -20 $(ECO_1_1_LOGS)/eco_1_1_gds.log; exit 1; }; \
		echo "$$hash" > $(ECO_1_1_HASH); \
	fi
	grep -E "^eco_1_1:|FLW-0980" $(ECO_1_1_LOGS)/eco_1_1.log
