# ECO 2: RELEASE 3.1
# A metal-only change on release 3.0's routed database. Release 3.0's RTL,
# testbench and scripts stay as they are. The change's RTL, model and
# testbench are patches in eco/, applied here to copies, and its layout is
# the metal-only ECO stage run with eco/edits.tcl on a copy of the database.
.PHONY: eco2-src eco2-synth eco2 eco2-views eco2-checks eco2-spares-list update-eco2-spares-list \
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

# TESTBENCH ON THE PATCHED COPIES
function-eco2: function-eco2-demod150 function-eco2-demod

function-eco2-demod150: $(ECO2_STAMP)
	env -u CORE_PERIOD_NS signoff run signoff/demod150-eco2.toml -D build=$(ECO2) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function150-eco2

function-eco2-demod: $(ECO2_STAMP)
	env -u CORE_PERIOD_NS signoff run signoff/demod-eco2.toml -D build=$(ECO2) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function-eco2

# EQUIVALENCE
# The change's routed netlist against the patched RTL, with scan held off and
# the scan outputs taken off both sides.
ECO2_EQ_DIR := $(ECO2)/equivalence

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
	$(ECO2_MAKE) trace-chains BUILD=$(ECO2) -o $(ECO2_DB)
	$(ECO2_MAKE) scan-shift SCAN_NETLIST=$(ECO2)/final/$(DESIGN).v SCAN_CHAINS=$(ECO2)/final/chains.txt SCAN_DIR=$(ECO2_CHECKS)/scan_shift
	$(ECO2_MAKE) xcheck XCHECK_RTL="$(ECO2_RTL_FILES)" XCHECK_NETLIST=$(ECO2)/final/$(DESIGN).v XCHECK_DIR=$(ECO2_CHECKS)/xcheck
	$(ECO2_MAKE) compare-layers OLD=$(BUILD)/final/$(DESIGN).gds NEW=$(ECO2)/final/$(DESIGN).gds REPORT=$(ECO2)/views/$(DESIGN).layers.txt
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
