SHELL := /bin/bash

include tools/tools.mk

DESIGN := demod
DESIGN_JSON ?= design.json
BUILD ?= build/$(DESIGN)
SDC ?= constraints/$(DESIGN).sdc
OPENROAD ?= openroad
PYTHON ?= python3

RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
SLOW_LIBS := $(shell echo 'source flow/demod/setup.tcl; puts $$corner_libs(slow)' | tclsh)

.DELETE_ON_ERROR:
.PHONY: all synth floorplan scan_swap pdn global_place scan_stitch place clock picture \
        ci-flow ci-place equivalence early check-floorplan test-check-floorplan test-ci-checks tracker-loop clean-layout FORCE

all: place picture tracker-loop

# CONTENT STAMPS
# A stamp changes only with the content of its file, so an edit that leaves
# a file as it was reruns nothing.
HASH_DIR := build/.hash
hashes = $(patsubst %,$(HASH_DIR)/%.sha256,$(1))

$(HASH_DIR)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# SYNTHESIS
SYNTH_NETLIST := $(BUILD)/synth/$(DESIGN).v

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(call hashes,$(RTL_FILES) $(SDC) $(DESIGN_JSON) tools/synth.tcl tools/tools.mk flow/demod/setup.tcl)
	@mkdir -p $(BUILD)/synth $(BUILD)/logs
	$(SYNTH) $(BUILD)/synth $(SYNTH_THREADS) $(SDC) $(RTL_FILES) > $(BUILD)/logs/synth.log 2>&1 \
	    || (tail -30 $(BUILD)/logs/synth.log; exit 1)
	@$(SYNTH_SUMMARY) $(BUILD)/logs/synth.log

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own, with
# a DEF beside it, so a change reruns the flow from the stage it touches.
LAYOUT_SETUP := $(call hashes,flow/demod/setup.tcl flow/lib/stage.tcl flow/lib/checks.tcl flow/lib/scan.tcl $(SDC) tools/tools.mk)
stage_db = $(BUILD)/$(1)/$(DESIGN).odb

define run_stage
	@mkdir -p $(BUILD)/$(1) $(BUILD)/logs
	@start=$$(date +%s); \
	FLOW_BUILD_DIR=$(BUILD) FLOW_SDC=$(SDC) FLOW_THREADS=$(PNR_THREADS) \
	    $(PNR) flow/demod/$(1).tcl > $(BUILD)/logs/$(1).log 2>&1 \
	    || { tail -40 $(BUILD)/logs/$(1).log; exit 1; }; \
	echo "stage $(1): $$(( $$(date +%s) - start )) s" | tee $(BUILD)/logs/$(1).time
endef

$(call stage_db,floorplan): $(SYNTH_NETLIST) $(call hashes,flow/demod/floorplan.tcl) $(LAYOUT_SETUP)
	$(call run_stage,floorplan)

$(call stage_db,scan_swap): $(call stage_db,floorplan) $(call hashes,flow/demod/scan_swap.tcl) $(LAYOUT_SETUP)
	$(call run_stage,scan_swap)

$(call stage_db,pdn): $(call stage_db,scan_swap) $(call hashes,flow/demod/pdn.tcl) $(LAYOUT_SETUP)
	$(call run_stage,pdn)

$(call stage_db,global_place): $(call stage_db,pdn) $(call hashes,flow/demod/global_place.tcl) $(LAYOUT_SETUP)
	$(call run_stage,global_place)

$(call stage_db,scan_stitch): $(call stage_db,global_place) $(call hashes,flow/demod/scan_stitch.tcl) $(LAYOUT_SETUP)
	$(call run_stage,scan_stitch)

$(call stage_db,place): $(call stage_db,scan_stitch) $(call hashes,flow/demod/place.tcl) $(LAYOUT_SETUP)
	$(call run_stage,place)

$(call stage_db,clock): $(call stage_db,place) $(call hashes,flow/demod/clock.tcl) $(LAYOUT_SETUP)
	$(call run_stage,clock)

floorplan scan_swap pdn global_place scan_stitch place clock: %: $(BUILD)/%/$(DESIGN).odb

# Layout pictures come from the open tool's renderer, which reads the DEF.
picture: $(BUILD)/place/$(DESIGN).png

$(BUILD)/place/$(DESIGN).png: $(call stage_db,place) $(call hashes,scripts/layout_picture.tcl)
	PICTURE_DEF=$(BUILD)/place/$(DESIGN).def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_init -threads $(PNR_THREADS) scripts/layout_picture.tcl > $(BUILD)/logs/picture.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/picture.log; exit 1; }

tracker-loop: $(call stage_db,place)
	FLOW_BUILD_DIR=$(BUILD) FLOW_SDC=$(SDC) $(PNR) scripts/tracker_loop_slack.tcl 2>&1 | tee $(BUILD)/logs/tracker_loop.log | grep -E "^(tracker_loop slack|FLOW FAIL)"; \
	    exit $${PIPESTATUS[0]}

# CONTINUOUS INTEGRATION
# Synthesis through global placement and scan stitching. The stages stop on
# a constraint that names nothing, an illegal macro, an unconnected supply
# pin or an unconstrained endpoint.
ci-place: $(call stage_db,scan_stitch)
	@cat $(BUILD)/logs/*.time

ci-flow: ci-place equivalence early check-floorplan test-check-floorplan test-ci-checks

# The stitched netlist against the RTL, with scan held off and the scan
# outputs taken off both sides.
EQ_DIR := $(BUILD)/equivalence

equivalence: $(EQ_DIR)/pass

$(EQ_DIR)/pass: $(call stage_db,scan_stitch) $(call hashes,$(RTL_FILES) $(EQUIV_JOB) $(EQUIV_RUN) scripts/netlist_without_ports.tcl)
	$(EQUIV_RUN) $(EQ_DIR) $(call stage_db,scan_stitch) $(BUILD)/synth/stages "$(SLOW_LIBS)" $(RTL_FILES)
	touch $@

# Sign-off's early check of the constraints on the placed design.
EARLY_DEF ?= $(BUILD)/scan_stitch/$(DESIGN).def

early: $(call stage_db,scan_stitch)
	signoff run signoff/$(DESIGN).toml --early $(EARLY_DEF)

# FLOORPLAN AND SCAN TARGETS
CHECK_DEF ?= $(BUILD)/scan_stitch/$(DESIGN).def

check-floorplan: $(call stage_db,scan_stitch)
	CHECK_DEF=$(CHECK_DEF) $(PNR) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log | grep -E "^(check_floorplan|FAIL)"; \
	    exit $${PIPESTATUS[0]}

# The check must pass on the placed design and fail on copies of it with a
# macro flipped and with a cell moved into the keep-out.
test-check-floorplan: $(call stage_db,scan_stitch)
	BUILD=$(BUILD) PNR="$(PNR)" tests/cases/check_floorplan/run.sh

# Each check of ci-place must stop the flow on a fault planted in a copy.
test-ci-checks: $(call stage_db,scan_stitch)
	BUILD=$(BUILD) PNR="$(PNR)" tests/cases/ci_checks/run.sh

clean-layout:
	rm -rf $(foreach stage,floorplan scan_swap pdn global_place scan_stitch place clock equivalence,$(BUILD)/$(stage))
