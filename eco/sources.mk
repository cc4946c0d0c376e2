# Release 1.1 sources and synthesis
# The 1.0 tree is never patched. A copy in build/eco/src takes eco/rtl.patch and then
# eco/bench.patch, and the copy is synthesized into the release_1_1 flow variant.
ECO_BUILD = build/eco
ECO_SOURCE = $(ECO_BUILD)/src
ECO_STAGE = $(ECO_BUILD)/stage
ECO_COPIED = rtl models tb model tests design.json
ECO_PATCHES = eco/rtl.patch $(wildcard eco/bench.patch)

.PHONY: eco-sources eco-synth

# The copy is made afresh in a stage folder and synced into build/eco/src by content, so
# unchanged files keep their dates. Patches apply without fuzz, since a shifted hunk could land
# in the wrong place. The cases are written again when the bench patch changes the model.
eco-sources:
	rm -rf $(ECO_STAGE)
	mkdir -p $(ECO_STAGE) $(ECO_SOURCE)
	rsync -r --exclude __pycache__ $(ECO_COPIED) $(ECO_STAGE)/
	for patch in $(ECO_PATCHES); do \
		patch -p1 -N -s -F 0 --no-backup-if-mismatch -r - -d $(ECO_STAGE) < $$patch \
			|| { echo "eco-sources: $$patch does not apply"; exit 1; }; \
		echo "eco-sources: applied $$patch"; \
	done
	if grep -qs '^+++ b/model/' $(ECO_PATCHES); then \
		echo "eco-sources: the model changed, writing tests/cases again"; \
		cd $(ECO_STAGE) && $(PYTHON) model/make_cases.py || exit 1; \
	fi
	$(PYTHON) eco/design_json.py $(ECO_STAGE) --prefix $(ECO_SOURCE)
	rsync -rc --delete $(ECO_STAGE)/ $(ECO_SOURCE)/
	rm -rf $(ECO_STAGE)

# Synthesis of the copy
ECO_VARIANT = release_1_1
ECO_RESULTS = $(WORK_HOME)/results/asap7/cloister_srp/$(ECO_VARIANT)
ECO_LOGS = $(WORK_HOME)/logs/asap7/cloister_srp/$(ECO_VARIANT)
ECO_REPORTS = $(WORK_HOME)/reports/asap7/cloister_srp/$(ECO_VARIANT)
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk RTL_DIR=$(CURDIR)/$(ECO_SOURCE)/rtl \
	WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(NUM_CORES)

# flow/freshen.py hashes only the 1.0 sources, so this stage keeps a content hash of its own
# inputs beside its results and skips the flow while it matches.
ECO_SYNTH_HASH = $(ECO_RESULTS)/eco_synth.sha256
ECO_SYNTH_INPUTS = $(ECO_SOURCE)/rtl/*.sv flow/synth.tcl flow/config.mk constraints/func.sdc

eco-synth: eco-sources
	mkdir -p $(ECO_RESULTS)
	cat $(ECO_SYNTH_INPUTS) > /dev/null
	hash=$$({ for file in $(ECO_SYNTH_INPUTS); do echo "$$file"; cat "$$file"; done; \
		echo "NUM_CORES=$(NUM_CORES) SYNTH_DONT_USE=$(SYNTH_DONT_USE)"; yosys -V; } | sha256sum | cut -d ' ' -f 1); \
	if test -f $(ECO_RESULTS)/1_2_yosys.v && test -f $(ECO_RESULTS)/1_synth.odb \
		&& test "$$hash" = "$$(cat $(ECO_SYNTH_HASH) 2>/dev/null)"; then \
		echo "eco-synth: up to date"; \
	else \
		rm -f $(ECO_SYNTH_HASH) $(ECO_RESULTS)/1_* $(ECO_LOGS)/1_*; \
		$(ECO_ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' synth || exit 1; \
		echo "$$hash" > $(ECO_SYNTH_HASH); \
	fi
	grep -E "Chip area|cells$$" $(ECO_REPORTS)/synth_stat.txt | tail -3
