# ECO 2: RELEASE 3.1
# A metal-only change on release 3.0's routed database. Release 3.0's RTL,
# testbench and scripts stay as they are. The change's RTL, model and
# testbench are patches in eco/, applied here to copies, and its layout is
# the metal-only ECO stage run with eco/edits.tcl on a copy of the database.
.PHONY: eco2-src eco2-synth eco2 eco2-views eco2-checks eco2-spares-list update-eco2-spares-list update-eco2-layers \
        function-eco2-demod150 function-eco2-demod function-eco2 signoff-eco2 eco2-equivalence

ECO2 := build/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := $(wildcard eco/*.patch)
ECO2_EDITS := eco/edits.tcl
ECO2_DB := $(ECO2)/final/$(DESIGN).odb
ECO2_SOURCES := $(wildcard rtl/*.sv tb/*.sv model/*.py)
ECO2_RTL_FILES := $(addprefix $(ECO2_SRC)/,$(RTL_FILES))
ECO2_STAMP := $(ECO2_SRC)/patched

# PATCHED COPIES
eco2-src: $(ECO2_STAMP)

$(ECO2_STAMP): $(call hashes,$(ECO2_SOURCES) $(ECO2_PATCHES))
	rm -rf $(ECO2_SRC)
	@mkdir -p $(ECO2_SRC)
	cp -r rtl tb model $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do \
	    echo "eco2: applying $$patch"; \
	    patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# SYNTHESIS OF THE PATCHED RTL
# Sign-off's equivalence check compares the change's netlist with this one.
ECO2_SYNTH := $(ECO2)/synth/$(DESIGN).v

eco2-synth: $(ECO2_SYNTH)

$(ECO2_SYNTH): $(ECO2_STAMP) $(call hashes,$(SDC) $(DESIGN_JSON) tools/synth.tcl tools/tools.mk flow/demod/setup.tcl)
	@mkdir -p $(ECO2)/synth $(ECO2)/logs
	$(SYNTH) $(ECO2)/synth $(SYNTH_THREADS) $(SDC) $(ECO2_RTL_FILES) > $(ECO2)/logs/synth.log 2>&1 \
	    || (tail -30 $(ECO2)/logs/synth.log; exit 1)
	@$(SYNTH_SUMMARY) $(ECO2)/logs/synth.log

# METAL-ONLY CHANGE
# Release 3.0's build is read and never written. Its final database is
# checked here rather than named as a prerequisite, so that the ECO's own
# runs of the main targets do not rebuild it.
eco2: $(ECO2_DB)

ifneq ($(BUILD),$(ECO2))
$(ECO2_DB): $(ECO2_SYNTH) $(call hashes,flow/demod/eco_metal.tcl flow/lib/eco_metal.tcl $(ECO2_EDITS)) $(LAYOUT_SETUP)
	@test -s $(BUILD)/final/$(DESIGN).odb || { echo "eco2: no final database in $(BUILD)"; exit 1; }
	rm -rf $(ECO2)/final $(ECO2)/views
	@mkdir -p $(ECO2)/logs
	@start=$$(date +%s); \
	FLOW_BUILD_DIR=$(ECO2) FLOW_SDC=$(SDC) FLOW_THREADS=$(PNR_THREADS) \
	FLOW_ECO_SOURCE=$(BUILD) FLOW_ECO_EDITS=$(ECO2_EDITS) \
	    $(PNR) flow/demod/eco_metal.tcl > $(ECO2)/logs/eco_metal.log 2>&1 \
	    || { tail -40 $(ECO2)/logs/eco_metal.log; exit 1; }; \
	echo "stage eco_metal: $$(( $$(date +%s) - start )) s" | tee $(ECO2)/logs/eco_metal.time
	@grep -E "^(eco2|eco_metal|check_places):" $(ECO2)/logs/eco_metal.log

# The GDS and the views come from the main targets run on the ECO's build,
# with its database taken as made.
eco2-views: $(ECO2_DB)
	@$(MAKE) --no-print-directory gds views BUILD=$(ECO2) -o $(ECO2_DB)
endif

# SPARES' LIST OF RELEASE 3.1
# Committed beside the change and held to the built copy by sign-off, while
# release 3.0's list and its check stay as they are.
ECO2_SPARES_LIST := eco/spares.tsv

eco2-spares-list: eco2-views

update-eco2-spares-list: eco2-views
	cp $(ECO2)/views/$(DESIGN).spares.tsv $(ECO2_SPARES_LIST)

# The masks that the change redraws, from the layer comparison with release
# 3.0's GDS, are committed too and held to the built table by sign-off.
ECO2_LAYERS := $(ECO2)/views/$(DESIGN).layers.txt

update-eco2-layers: eco2-views
	$(ECO2_MAKE) compare-layers OLD=$(BUILD)/final/$(DESIGN).gds NEW=$(ECO2)/final/$(DESIGN).gds LAYER_REPORT=$(ECO2_LAYERS)
	cp $(ECO2_LAYERS) eco/layers.txt

# TESTBENCH ON THE PATCHED COPIES
function-eco2: function-eco2-demod150 function-eco2-demod

function-eco2-demod150: $(ECO2_STAMP)
	env -u CORE_PERIOD_NS signoff run signoff/demod150-eco2.toml -D build=$(ECO2) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function150-eco2

function-eco2-demod: $(ECO2_STAMP)
	env -u CORE_PERIOD_NS signoff run signoff/demod-eco2.toml -D build=$(ECO2) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function-eco2

# EQUIVALENCE
# The change's routed netlist against the patched RTL, with scan held off and
# the scan outputs taken off both sides.
ECO2_EQ_DIR := $(ECO2)/patched_equivalence

eco2-equivalence: $(ECO2_EQ_DIR)/pass

$(ECO2_EQ_DIR)/pass: $(ECO2_DB) $(call hashes,$(EQUIV_JOB) $(EQUIV_RUN) scripts/netlist_without_ports.tcl)
	$(EQUIV_RUN) $(ECO2_EQ_DIR) $(ECO2_DB) $(ECO2)/synth/stages "$(SLOW_LIBS)" $(ECO2_RTL_FILES)
	touch $@

# SIGN-OFF OF RELEASE 3.1
# The project's own checks on the change's layout and netlist, then both
# grades. Release 3.0's build stays the ECO's start and is never rebuilt
# here. The change's chains are traced again, since the flag's register
# joins one of them.
ECO2_CHECKS := $(CHECKS)/eco2
ECO2_FLAGS = -D build=$(ECO2) $(SIGNOFF_FLAGS)
ECO2_MAKE = $(MAKE) --no-print-directory

signoff-eco2: eco2-views eco2-equivalence
	CHECK_SPARE_CLAIMS=$(ECO2)/final/eco_claims.tsv $(ECO2_MAKE) layout-checks composition BUILD=$(ECO2) -o $(ECO2_DB)
	$(ECO2_MAKE) final-chains BUILD=$(ECO2) -o $(ECO2_DB)
	$(ECO2_MAKE) scan-shift SCAN_NETLIST=$(ECO2)/final/$(DESIGN).v SCAN_CHAINS=$(ECO2)/final/chains.txt SCAN_DIR=$(ECO2_CHECKS)/scan_shift
	$(ECO2_MAKE) xcheck XCHECK_RTL="$(ECO2_RTL_FILES)" XCHECK_NETLIST=$(ECO2)/final/$(DESIGN).v XCHECK_DIR=$(ECO2_CHECKS)/xcheck
	$(ECO2_MAKE) eco2-clear-hold test-eco2-clear-hold
	$(ECO2_MAKE) compare-layers OLD=$(BUILD)/final/$(DESIGN).gds NEW=$(ECO2)/final/$(DESIGN).gds LAYER_REPORT=$(ECO2_LAYERS)
	@for period in $(BENCH_PERIODS); do \
	    $(ECO2_MAKE) bench-period DESIGN_JSON=eco/design150.json BENCH_ROOT=$(ECO2_CHECKS)/bench_period PERIOD=$$period || exit 1; \
	done
	$(ECO2_MAKE) top TOP_VIEWS=$(ECO2)/views TOP_BUILD=build/top-eco2
	@status=0; \
	for grade in $(GRADES); do \
	    env -u CORE_PERIOD_NS signoff run signoff/$$grade-eco2.toml $(ECO2_FLAGS) --out $(SIGNOFF_OUT)/$$grade-eco2 || status=1; \
	done; \
	exit $$status
	$(ECO2_MAKE) tracker-loop-signoff BUILD=$(ECO2) SIGNOFF_SPEF=$(SIGNOFF_OUT)/demod150-eco2/parasitics/slow_1p08V_125C.spef -o $(ECO2_DB)
	$(ECO2_MAKE) timing-summary BUILD=$(ECO2) RUN=$(SIGNOFF_RUN) SIGNOFF_DIR=$(SIGNOFF_OUT)/demod150-eco2 -o $(ECO2_DB)
	$(ECO2_MAKE) timing-summary BUILD=$(ECO2) RUN=$(SIGNOFF_RUN) SIGNOFF_DIR=$(SIGNOFF_OUT)/demod-eco2 \
	    TIMING_SUMMARY=$(ECO2)/views/$(DESIGN).timing133.txt -o $(ECO2_DB)
	$(ECO2_MAKE) manifest BUILD=$(ECO2) -o $(ECO2_DB)

# CLEAR WRITES AGAINST THE SELECT CHAINS
# Every bench run of the ECO's 150 MHz design description, inside a wrapper
# that fails on a clear write while any SRAM wrapper's select chain is set,
# on a clear that starts at an image which neither requests nor owes one, and
# on an owed clear that the first image after presetn does not start. Over
# all runs together the wrapper must also see what the check is for: clear
# writes, cycles with a chain set, an owed clear, images taken after the
# select's fall and after the result, and presetn in the drain, in the March
# elements, after the select's fall and with the result in flight.
.PHONY: eco2-clear-hold test-eco2-clear-hold

ECO2_HOLD_DIR ?= $(CHECKS)/eco2_clear_hold
ECO2_HOLD_RTL ?= $(ECO2_RTL_FILES)
ECO2_HOLD_FAULT := eco/faults/clear_owed_on_select.patch
ECO2_HOLD_FAULT_DIR := $(CHECKS)/eco2_clear_hold_fault

eco2-clear-hold: $(ECO2_STAMP)
	$(call file_list,eco2_clear_hold,$(ECO2_HOLD_DIR)/files.f,$(CELL_MODELS) $(SRAM_MODELS) $(ECO2_HOLD_RTL) $(ECO2_SRC)/tb/demod_tb.sv $(ECO2_SRC)/tb/clear_hold_tb.sv)
	@$(BENCH_MAKE) bench-set BENCH_NAME=eco2_clear_hold BENCH_DIR=$(ECO2_HOLD_DIR) BENCH_TOP=clear_hold_tb \
	    DESIGN_JSON=eco/design150.json PERIOD=$(GRADE_PERIOD_demod150) || exit 1; \
	runs=$$(wc -l < $(ECO2_HOLD_DIR)/runs.txt); \
	passed=$$(cat $(ECO2_HOLD_DIR)/run*.result | grep -c ": pass,"); \
	cat $(ECO2_HOLD_DIR)/run*.log | awk -v runs=$$runs -v passed=$$passed ' \
	    /^clear_hold_tb: [0-9]+ clear writes,/ { n++; writes += $$2; held += $$5; under += $$12; owed += $$17 } \
	    /^clear_hold_tb: images taken / { window += $$4; late += $$10 } \
	    /^clear_hold_tb: presetn / { drain += $$3; march += $$8; tail += $$13; flight += $$18 } \
	    END { \
	        miss = ""; \
	        if (n != runs) miss = miss sprintf(", %d of %d runs without a count", runs - n, runs); \
	        if (writes == 0) miss = miss ", no clear write"; \
	        if (held == 0) miss = miss ", no cycle with a chain set"; \
	        if (owed == 0) miss = miss ", no owed clear"; \
	        if (window == 0) miss = miss ", no image between the select'"'"'s fall and the result"; \
	        if (late == 0) miss = miss ", no image between the result and its clear image"; \
	        if (drain == 0) miss = miss ", no presetn in the drain"; \
	        if (march == 0) miss = miss ", no presetn in the March elements"; \
	        if (tail == 0) miss = miss ", no presetn after the select'"'"'s fall"; \
	        if (flight == 0) miss = miss ", no presetn with the result in flight"; \
	        if (passed != runs) { printf "eco2_clear_hold: FAIL %d of %d runs%s\n", runs - passed, runs, miss; exit 1 } \
	        if (miss != "") { printf "eco2_clear_hold: FAIL%s\n", substr(miss, 2); exit 1 } \
	        printf "eco2_clear_hold: pass, %d runs: %d clear writes, %d cycles with a chain set, %d writes under one, %d owed clears, images %d after the select'"'"'s fall and %d after the result, presetn %d in the drain, %d in the March elements, %d after the fall, %d with the result in flight\n", \
	            runs, writes, held, under, owed, window, late, drain, march, tail, flight }'

# The check must fail on a copy of the ECO's RTL whose owed clear waits for
# the select's fall alone, the hazard that the busy gate is there to remove.
test-eco2-clear-hold: $(ECO2_STAMP)
	@rm -rf $(ECO2_HOLD_FAULT_DIR) && mkdir -p $(ECO2_HOLD_FAULT_DIR)
	@cp -r $(ECO2_SRC)/rtl $(ECO2_HOLD_FAULT_DIR)/
	patch -p1 -s -d $(ECO2_HOLD_FAULT_DIR) < $(ECO2_HOLD_FAULT)
	@$(MAKE) --no-print-directory eco2-clear-hold ECO2_HOLD_DIR=$(ECO2_HOLD_FAULT_DIR)/out \
	    ECO2_HOLD_RTL="$(patsubst $(ECO2_SRC)/rtl/%,$(ECO2_HOLD_FAULT_DIR)/rtl/%,$(ECO2_RTL_FILES))" > $(ECO2_HOLD_FAULT_DIR).log 2>&1; \
	    status=$$?; tail -1 $(ECO2_HOLD_FAULT_DIR).log; \
	    caught=$$(grep -l "^BENCH FAIL: clear write to entry" $(ECO2_HOLD_FAULT_DIR)/out/run*.log 2>/dev/null | wc -l); \
	    if [ $$status -ne 0 ] && [ $$caught -gt 0 ]; then \
	        echo "test-eco2-clear-hold: pass, $$caught runs fail on a clear write under a set select chain"; \
	    else echo "test-eco2-clear-hold: FAIL the check passed a clear that starts while the select chains hold the memories"; exit 1; fi
