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
