SHELL := /bin/bash

include tools/tools.mk

DESIGN := demod
DESIGN_JSON ?= design.json

# SPEED GRADES
# One layout serves both grades. It is built and signed off at 150 MHz
# (demod150, the constraints' default period), and the 133 MHz grade
# (demod) is the same layout timed at 7.5 ns.
GRADES := demod150 demod
GRADE_PERIOD_demod150 := 6.667
GRADE_PERIOD_demod := 7.5

# Synthesis and layout take the built grade's period whatever the shell
# holds. Sign-off's configurations set their own.
export CORE_PERIOD_NS := $(GRADE_PERIOD_demod150)
BUILD ?= build/$(DESIGN)
SDC ?= constraints/$(DESIGN).sdc
OPENROAD ?= openroad
PYTHON ?= python3
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
SLOW_LIBS := $(shell echo 'source flow/demod/setup.tcl; puts $$corner_libs(slow)' | tclsh)

.DELETE_ON_ERROR:
.PHONY: all synth floorplan scan_swap pdn global_place spares scan_stitch place clock global_route route eco final gds picture \
        views feeds update-feeds update-pin-order spares-list update-spares-list ir-estimate layout-checks test-layout-checks check-final check-gds \
        tracker-loop-signoff reset-ports composition test-composition manifest \
        test-tracker-loop test-check-final test-check-gds \
        ci-flow ci-place equivalence early check-floorplan test-check-floorplan test-ci-checks tracker-loop clean-layout FORCE \
        cases test-model function ci signoff

all: views layout-checks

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

# WORKLOAD OF THE PORTS
# The placement and repair stages price power by a dump of the ports over the
# start of the testbench's workload test, where the router can (its hook in
# tools/); mk/workload.mk writes it.
WORKLOAD_DIR := $(BUILD)/workload
WORKLOAD_VCD := $(WORKLOAD_DIR)/ports.vcd
export FLOW_WORKLOAD_VCD := $(WORKLOAD_VCD)
export FLOW_WORKLOAD_SCOPE = $(BENCH_TOP)/dut

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own, with
# a DEF beside it, so a change reruns the flow from the stage it touches.
LAYOUT_SETUP := $(call hashes,flow/demod/setup.tcl flow/lib/stage.tcl flow/lib/checks.tcl flow/lib/scan.tcl flow/lib/ties.tcl flow/lib/spares.tcl $(SDC) tools/tools.mk tools/layout_hooks.tcl)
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

$(call stage_db,global_place): $(call stage_db,pdn) $(call hashes,flow/demod/global_place.tcl) $(call hashes,$(WORKLOAD_VCD)) $(LAYOUT_SETUP)
	$(call run_stage,global_place)

$(call stage_db,spares): $(call stage_db,global_place) $(call hashes,flow/demod/spares.tcl) $(LAYOUT_SETUP)
	$(call run_stage,spares)

$(call stage_db,scan_stitch): $(call stage_db,spares) $(call hashes,flow/demod/scan_stitch.tcl) $(LAYOUT_SETUP)
	$(call run_stage,scan_stitch)

$(call stage_db,place): $(call stage_db,scan_stitch) $(call hashes,flow/demod/place.tcl) $(call hashes,$(WORKLOAD_VCD)) $(LAYOUT_SETUP)
	$(call run_stage,place)

$(call stage_db,clock): $(call stage_db,place) $(call hashes,flow/demod/clock.tcl) $(call hashes,$(WORKLOAD_VCD)) $(LAYOUT_SETUP)
	$(call run_stage,clock)

$(call stage_db,global_route): $(call stage_db,clock) $(call hashes,flow/demod/global_route.tcl) $(call hashes,$(WORKLOAD_VCD)) $(LAYOUT_SETUP)
	$(call run_stage,global_route)

$(call stage_db,route): $(call stage_db,global_route) $(call hashes,flow/demod/route.tcl) $(LAYOUT_SETUP)
	$(call run_stage,route)

# The layout ends with an ECO round on the routed database, and the final
# stage starts from it. The round takes buffers off the spares' gated clocks,
# then runs the edits of the script that ECO names: the release flow pads
# hold there, and ECO= runs no edits.
ECO ?= flow/demod/eco_hold.tcl
export FLOW_ECO_SCRIPT := $(ECO)
export FLOW_FINAL_FROM := eco

$(call stage_db,eco): $(call stage_db,route) $(call hashes,flow/demod/eco.tcl $(ECO)) $(LAYOUT_SETUP)
	$(call run_stage,eco)

$(call stage_db,final): $(call stage_db,$(FLOW_FINAL_FROM)) $(call hashes,flow/demod/final.tcl) $(LAYOUT_SETUP)
	$(call run_stage,final)

floorplan scan_swap pdn global_place spares scan_stitch place clock global_route route eco final: %: $(BUILD)/%/$(DESIGN).odb

# GDS
# The open layout viewer merges the cells' and SRAMs' layouts into the final
# DEF, and the metal fill is drawn into the merged GDS alone. The database
# and DEF stay as the router left them, so sign-off's extraction leaves the
# fill out.
FINAL_DEF := $(BUILD)/final/$(DESIGN).def
MERGED_GDS := $(BUILD)/final/$(DESIGN).nofill.gds
FINAL_GDS := $(BUILD)/final/$(DESIGN).gds
FILL_LIST := $(BUILD)/final/$(DESIGN).fill.txt
setting = $(shell echo 'source flow/demod/setup.tcl; puts "$$$(1)"' | tclsh)

gds: $(FINAL_GDS)

$(MERGED_GDS): $(call stage_db,final) $(call hashes,scripts/stream_gds.py)
	$(LAYOUT_PYTHON) scripts/stream_gds.py --def $(FINAL_DEF) --out $@ --top $(DESIGN) \
	    --map $(call setting,layer_map) \
	    --lef $(call setting,tech_lef) $(call setting,cell_lef) $(call setting,sram_lefs) \
	    --gds $(call setting,cell_gds) $(call setting,sram_gds) \
	    > $(BUILD)/logs/gds.log 2>&1 || { grep -v BLK $(BUILD)/logs/gds.log | tail -20; exit 1; }
	@tail -1 $(BUILD)/logs/gds.log

# The fill keeps further from the clock nets and from the nets of the paths
# closest to the clock, which the final stage's timing names.
fill_setting = $(shell echo 'source flow/demod/metal_fill.tcl; puts "$$$(1)"' | tclsh)
FILL_NETS := $(BUILD)/final/$(DESIGN).fill_nets.txt

$(FILL_NETS): $(call stage_db,final) $(call hashes,scripts/fill_nets.tcl flow/demod/metal_fill.tcl) $(LAYOUT_SETUP)
	FLOW_BUILD_DIR=$(BUILD) FLOW_SDC=$(SDC) FLOW_THREADS=$(PNR_THREADS) FILL_NETS=$@ \
	FILL_CRITICAL_SLACK=$(call fill_setting,fill_critical_slack) \
	    $(PNR) scripts/fill_nets.tcl > $(BUILD)/logs/fill_nets.log 2>&1 || { tail -20 $(BUILD)/logs/fill_nets.log; exit 1; }
	@grep "^fill_nets" $(BUILD)/logs/fill_nets.log

$(FINAL_GDS) $(FILL_LIST) &: $(MERGED_GDS) $(FILL_NETS) $(call hashes,scripts/metal_fill.py flow/demod/metal_fill.tcl)
	$(LAYOUT_PYTHON) scripts/metal_fill.py --gds $(MERGED_GDS) --def $(FINAL_DEF) --top $(DESIGN) \
	    --out $(FINAL_GDS) --list $(FILL_LIST) --map $(call setting,layer_map) \
	    --lef $(call setting,tech_lef) $(call setting,cell_lef) $(call setting,sram_lefs) \
	    $(foreach tiles,$(call fill_setting,fill_tiles),--tile $(tiles)) --tile-space $(call fill_setting,fill_tile_space) \
	    --signal-space $(call fill_setting,fill_signal_space) --supply-space $(call fill_setting,fill_supply_space) \
	    --guard-nets $(FILL_NETS) --guard-space $(call fill_setting,fill_guard_space) \
	    --guard-cover $(call fill_setting,fill_guard_cover) --macro-space $(call fill_setting,fill_macro_space) \
	    --edge-space $(call fill_setting,fill_edge_space) --keepout-space $(call fill_setting,fill_keepout_space) \
	    > $(BUILD)/logs/fill.log 2>&1 || { grep -v "^Warning" $(BUILD)/logs/fill.log | tail -20; exit 1; }
	@grep "^metal_fill" $(BUILD)/logs/fill.log

# Layout pictures come from the open tool's renderer, which reads the DEF.
picture: $(BUILD)/place/$(DESIGN).png

define draw_picture
	PICTURE_DEF=$(1) PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_init -threads $(PNR_THREADS) scripts/layout_picture.tcl > $(BUILD)/logs/picture.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/picture.log; exit 1; }
endef

$(BUILD)/place/$(DESIGN).png: $(call stage_db,place) $(call hashes,scripts/layout_picture.tcl)
	$(call draw_picture,$(BUILD)/place/$(DESIGN).def)

# The README's picture is the final layout at 1000 pixels, the smallest at
# which the renderer writes every macro's name.
.PHONY: doc-picture
doc-picture: $(call stage_db,final) $(call hashes,scripts/layout_picture.tcl)
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=doc/layout.png PICTURE_WIDTH=1000 QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_init -threads $(PNR_THREADS) scripts/layout_picture.tcl > $(BUILD)/logs/doc_picture.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/doc_picture.log; exit 1; }

# A corner of the north band in Metal2 and Metal3 with their fill, drawn from
# the filled GDS in the kit's colours for run record 044.
.PHONY: fill-picture
fill-picture: $(FINAL_GDS) $(call hashes,scripts/fill_picture.py)
	$(LAYOUT_PYTHON) scripts/fill_picture.py --gds $(FINAL_GDS) --layers $(LAYER_NAMES) \
	    --box 120,1080,180,1120 --show 10/0,10/22,30/0,30/22 --width 800 --out runs/044-fill-metal2-metal3.png

# HAND-OFF VIEWS
# The abstract, each corner's timing model and each mode's constraints are
# written in sessions of their own on the final layout. The netlist and the
# parasitics are the final stage's.
VIEWS := $(BUILD)/views
VIEW_FILES := $(addprefix $(VIEWS)/$(DESIGN),.gds .lef .pins .slow.lib .fast.lib .func.sdc .func133.sdc .shift.sdc .capture.sdc .v .slow.spef .fast.spef .png .timing.txt)

views: $(VIEW_FILES) feeds spares-list

define run_view
	@mkdir -p $(VIEWS) $(BUILD)/logs
	FLOW_BUILD_DIR=$(BUILD) FLOW_SDC=$(SDC) FLOW_THREADS=$(PNR_THREADS) $(2) \
	    $(PNR) flow/demod/$(1).tcl > $(BUILD)/logs/$(3).log 2>&1 \
	    || { tail -20 $(BUILD)/logs/$(3).log; exit 1; }
endef

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).pins &: $(call stage_db,final) $(call hashes,flow/demod/views_abstract.tcl)
	$(call run_view,views_abstract,,views_abstract)

$(VIEWS)/$(DESIGN).%.lib: $(call stage_db,final) $(call hashes,flow/demod/views_liberty.tcl)
	$(call run_view,views_liberty,FLOW_CORNER=$*,views_liberty_$*)

$(VIEWS)/$(DESIGN).func.sdc $(VIEWS)/$(DESIGN).shift.sdc $(VIEWS)/$(DESIGN).capture.sdc: $(VIEWS)/$(DESIGN).%.sdc: $(call stage_db,final) $(call hashes,flow/demod/views_sdc.tcl)
	$(call run_view,views_sdc,FLOW_MODE=$*,views_sdc_$*)

# The 133 MHz grade differs only in its functional period. Scan shift and
# capture run at 40 ns in both.
$(VIEWS)/$(DESIGN).func133.sdc: $(call stage_db,final) $(call hashes,flow/demod/views_sdc.tcl)
	$(call run_view,views_sdc,FLOW_MODE=func FLOW_SDC_VIEW=func133 CORE_PERIOD_NS=$(GRADE_PERIOD_demod),views_sdc_func133)

$(VIEWS)/$(DESIGN).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).slow.spef $(VIEWS)/$(DESIGN).fast.spef: $(VIEWS)/%: $(call stage_db,final)
	@mkdir -p $(@D)
	cp $(BUILD)/final/$* $@

# Timing summary of the final stage: slack and total negative slack per
# corner, with the cell and area figures.
$(VIEWS)/$(DESIGN).timing.txt: $(call stage_db,final)
	@mkdir -p $(@D)
	cp $(BUILD)/final/summary.txt $@

$(VIEWS)/$(DESIGN).png: $(call stage_db,final) $(call hashes,scripts/layout_picture.tcl)
	@mkdir -p $(@D)
	$(call draw_picture,$(FINAL_DEF))

# The feed points for the drop analysis are committed with sign-off's
# configuration, which holds them to the copy built here.
FEEDS := signoff/$(DESIGN).feeds.toml

feeds: $(VIEWS)/$(DESIGN).feeds.toml

$(VIEWS)/$(DESIGN).feeds.toml: $(call stage_db,final) $(call hashes,scripts/feed_points.tcl)
	@mkdir -p $(@D)
	FEED_DEF=$(FINAL_DEF) FEED_TOML=$@ $(PNR) scripts/feed_points.tcl > $(BUILD)/logs/feeds.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/feeds.log; exit 1; }
	@grep "^feed_points" $(BUILD)/logs/feeds.log

update-feeds: $(VIEWS)/$(DESIGN).feeds.toml
	cp $< $(FEEDS)

# The pin order view is committed too, since the pins' places follow the
# floorplan, and sign-off holds the built view to it.
PIN_ORDER := flow/$(DESIGN)/pin_order.txt

update-pin-order: $(VIEWS)/$(DESIGN).pins
	cp $< $(PIN_ORDER)

# The spares of the final layout, for the next metal-only change, are
# committed too and held to the built copy by sign-off.
SPARES_LIST := flow/$(DESIGN)/spares.tsv

spares-list: $(VIEWS)/$(DESIGN).spares.tsv

$(VIEWS)/$(DESIGN).spares.tsv: $(call stage_db,final) $(call hashes,scripts/spares_list.tcl)
	@mkdir -p $(@D)
	SPARES_DB=$(call stage_db,final) SPARES_TSV=$@ $(PNR) scripts/spares_list.tcl > $(BUILD)/logs/spares_list.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/spares_list.log; exit 1; }
	@grep "^spares_list" $(BUILD)/logs/spares_list.log

update-spares-list: $(VIEWS)/$(DESIGN).spares.tsv
	cp $< $(SPARES_LIST)

# The flow's own guess at the drop, with every net at one toggle rate.
ir-estimate: $(VIEWS)/$(DESIGN).feeds.toml
	FLOW_BUILD_DIR=$(BUILD) FLOW_SDC=$(SDC) FEED_TOML=$< $(PNR) scripts/ir_estimate.tcl 2>&1 | tee $(BUILD)/logs/ir_estimate.log | grep -E "^(ir_estimate|FLOW FAIL)"; \
	    exit $${PIPESTATUS[0]}

# LAYOUT CHECKS
# Targets on the final layout that sign-off does not measure, each with a
# test that plants faults in copies and wants every one found.
layout-checks: tracker-loop reset-ports check-final check-gds check-pins

test-layout-checks: test-tracker-loop test-check-final test-check-gds test-composition test-check-pins test-trace-chains \
    test-compare-layers

tracker-loop: $(call stage_db,final)
	FLOW_BUILD_DIR=$(BUILD) FLOW_SDC=$(SDC) $(PNR) scripts/tracker_loop_slack.tcl 2>&1 | tee $(BUILD)/logs/tracker_loop.log | grep -E "^(worst setup|tracker_loop slack|FLOW FAIL)"; \
	    exit $${PIPESTATUS[0]}

# Recovery and removal of the reset pins in each mode, for the integration
# notes, since the Liberty views have no removal arcs.
RESET_PORTS := $(BUILD)/final/reset_ports.txt

reset-ports: $(RESET_PORTS)

$(RESET_PORTS): $(call stage_db,final) $(call hashes,scripts/reset_ports.tcl)
	@rm -f $@.new
	@for mode in func shift capture; do \
	    FLOW_BUILD_DIR=$(BUILD) FLOW_SDC=$(SDC) FLOW_MODE=$$mode $(PNR) scripts/reset_ports.tcl > $(BUILD)/logs/reset_ports_$$mode.log 2>&1 \
	        || { tail -20 $(BUILD)/logs/reset_ports_$$mode.log; exit 1; }; \
	    grep "^reset_ports:" $(BUILD)/logs/reset_ports_$$mode.log >> $@.new; \
	done
	@test $$(grep -c "^reset_ports:" $@.new) -eq 12 || { echo "reset_ports: FAIL expected 12 lines"; exit 1; }
	@mv $@.new $@
	@cat $@

# The same group on the parasitics that sign-off extracted, once it has run.
SIGNOFF_SPEF = $(SIGNOFF_OUT)/demod150/parasitics/slow_1p08V_125C.spef

tracker-loop-signoff: $(call stage_db,final)
	FLOW_BUILD_DIR=$(BUILD) FLOW_SDC=$(SDC) TRACKER_SPEF=$(SIGNOFF_SPEF) $(PNR) scripts/tracker_loop_slack.tcl 2>&1 | tee $(BUILD)/logs/tracker_loop_signoff.log | grep -E "^(worst setup|tracker_loop slack|FLOW FAIL)"; \
	    exit $${PIPESTATUS[0]}

# Placed cells of the final layout by class, with the tie cells' loads.
composition: $(call stage_db,final)
	COMPOSITION_DEF=$(FINAL_DEF) $(PNR) scripts/cell_composition.tcl > $(BUILD)/logs/composition.log 2>&1; \
	    status=$$?; grep -E "^(class|ties|cell_composition|[a-zA-Z ,]+ +[0-9]+$$)" $(BUILD)/logs/composition.log | tee $(BUILD)/final/composition.txt; \
	    exit $$status

test-composition: $(call stage_db,final)
	BUILD=$(BUILD) PNR="$(PNR)" tests/cases/cell_composition/run.sh

# A metal-only change names its list of claimed spares with
# CHECK_SPARE_CLAIMS=FILE, which the check takes from the environment. The
# metal fill's list of boxes is held to the blocked keep-out.
check-final: $(call stage_db,final) $(FILL_LIST)
	CHECK_STAGE=final CHECK_DEF=$(FINAL_DEF) CHECK_FILL=$(FILL_LIST) $(PNR) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_final.log | grep -E "^(check_floorplan|FAIL)"; \
	    exit $${PIPESTATUS[0]}

KEEPOUT_SIZE = $(call setting,keepout_width) $(call setting,keepout_height)

check-gds: $(FINAL_GDS)
	$(LAYOUT_PYTHON) scripts/check_gds.py --gds $(FINAL_GDS) --def $(FINAL_DEF) --top $(DESIGN) \
	    --keepout-width $(call setting,keepout_width) --keepout-height $(call setting,keepout_height) \
	    --keepout-clearance $(call setting,keepout_clearance)

test-tracker-loop: $(call stage_db,final)
	BUILD=$(BUILD) PNR="$(PNR)" tests/cases/tracker_loop/run.sh

test-check-final: $(call stage_db,final)
	BUILD=$(BUILD) PNR="$(PNR)" STAGE=final FILL_LIST=$(FILL_LIST) tests/cases/check_floorplan/run.sh

test-check-gds: $(FINAL_GDS)
	BUILD=$(BUILD) LAYOUT_PYTHON=$(LAYOUT_PYTHON) KEEPOUT_SIZE="$(KEEPOUT_SIZE)" \
	    KEEPOUT_CLEARANCE=$(call setting,keepout_clearance) tests/cases/check_gds/run.sh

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
	@status=0; \
	for grade in $(GRADES); do \
	    env -u CORE_PERIOD_NS signoff run signoff/$$grade.toml --early $(EARLY_DEF) --out $(SIGNOFF_OUT)/$$grade.early || status=1; \
	done; \
	exit $$status

# FLOORPLAN AND SCAN TARGETS
CHECK_DEF ?= $(BUILD)/scan_stitch/$(DESIGN).def

check-floorplan: $(call stage_db,scan_stitch)
	CHECK_DEF=$(CHECK_DEF) $(PNR) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log | grep -E "^(check_floorplan|FAIL)"; \
	    exit $${PIPESTATUS[0]}

# The check must pass on the placed design and fail on copies of it with a
# macro flipped, a cell or a wire in the keep-out, the keep-out's blockages
# cut to shares of the core with a cell in the strip they leave open, a die
# over the goal, a die at the wrong aspect, cells over the planned
# utilization, two pins of an edge swapped, an east pin in the keep-out's
# height, the control region's spare groups moved away from their registers, a spare tie over its
# fanout, a spare register in a chain and a spare gate missing. A planted
# change that uses spares must pass with its claims list and fail without
# it, with a wrong or malformed list, and with a spare that the list leaves
# out. test-check-final runs the same on the final layout.
test-check-floorplan: $(call stage_db,scan_stitch)
	BUILD=$(BUILD) PNR="$(PNR)" tests/cases/check_floorplan/run.sh

# Each check of ci-place must stop the flow on a fault planted in a copy.
test-ci-checks: $(call stage_db,scan_stitch)
	BUILD=$(BUILD) PNR="$(PNR)" tests/cases/ci_checks/run.sh

clean-layout:
	rm -rf $(foreach stage,floorplan scan_swap pdn global_place spares scan_stitch place clock global_route route eco final views equivalence,$(BUILD)/$(stage))

# VERIFICATION
CASES := $(wildcard tests/cases/*.stim tests/cases/*.exp)
SIGNOFF_OUT := build/signoff

cases:
	$(PYTHON) model/gen_cases.py

test-model:
	$(PYTHON) tests/test_model.py

# The testbench, coverage and mutants on the RTL at each grade's period, and
# the planted faults once, each in an out folder of its own.
.PHONY: function-demod150 function-demod

function: function-demod150 function-demod

function-demod150:
	env -u CORE_PERIOD_NS signoff run signoff/demod150.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function150

function-demod:
	env -u CORE_PERIOD_NS signoff run signoff/demod.toml --only lock,design,bench,mutants,coverage,faults --out $(SIGNOFF_OUT)/function

# SIGN-OFF
# Every result from the committed files, then the whole sign-off and the
# project's own checks. The supply grid's current density and the metal
# fill's estimate come after sign-off, since both read its outputs.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv. SIGNOFF_RUN names the run
# in the hand-off timing summary, which is written from sign-off's own
# reports once it has passed.
SIGNOFF_FLAGS ?=
SIGNOFF_RUN ?= unnumbered

# Both grades are judged even when the first fails.
# The CORDIC's proof against release 4.1's unit takes about 10 minutes, so it
# runs here and not in CI.
signoff: views layout-checks scan-shift xcheck random-start bench-periods cordic-range clear-hold test-clear-hold composition macro-inputs top \
        cordic-angle-equivalence test-cordic-angle-equivalence shift-change test-shift-change reset-domains test-reset-domains
	@status=0; \
	for grade in $(GRADES); do \
	    env -u CORE_PERIOD_NS signoff run signoff/$$grade.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$grade || status=1; \
	done; \
	exit $$status
	$(MAKE) --no-print-directory tracker-loop-signoff
	$(MAKE) --no-print-directory current-density test-current-density
	$(MAKE) --no-print-directory fill-estimate test-fill-estimate
	$(MAKE) --no-print-directory test-check-gds test-check-final
	$(MAKE) --no-print-directory timing-summary RUN=$(SIGNOFF_RUN) SIGNOFF_DIR=$(SIGNOFF_OUT)/demod150
	$(MAKE) --no-print-directory timing-summary RUN=$(SIGNOFF_RUN) SIGNOFF_DIR=$(SIGNOFF_OUT)/demod \
	    TIMING_SUMMARY=$(VIEWS)/$(DESIGN).timing133.txt
	$(MAKE) --no-print-directory manifest
	$(MAKE) --no-print-directory timed-power-runs test-timed-power timed-power

# Size and checksum of every hand-off view, for the release notes.
manifest:
	@cd $(VIEWS) && for view in $(notdir $(VIEW_FILES)) $(DESIGN).timing133.txt $(DESIGN).feeds.toml $(DESIGN).density.txt; do \
	    test -s $$view || { echo "manifest: FAIL $$view is missing or empty"; exit 1; }; \
	    printf "%-20s %11d  %s\n" $$view $$(stat -c %s $$view) $$(sha256sum $$view | cut -d' ' -f1); \
	done | tee $(DESIGN).manifest.txt

# Landing checks, in the order that fails fastest.
ci:
	scripts/ci_steps.sh \
	    "lock=signoff lock" \
	    "model=$(PYTHON) tests/test_model.py" \
	    "cases=$(PYTHON) model/gen_cases.py --check" \
	    "function=$(MAKE) --no-print-directory -j 4 function" \
	    "reset-domains=$(MAKE) --no-print-directory reset-domains test-reset-domains" \
	    "clear-hold=$(MAKE) --no-print-directory clear-hold test-clear-hold" \
	    "proofs=$(MAKE) --no-print-directory -j 4 cic-equivalence test-cic-equivalence norm-equivalence test-norm-equivalence norm-dither-equivalence test-norm-dither-equivalence norm-shift-gate test-norm-shift-gate counter-equivalence test-counter-equivalence cordic-equivalence test-cordic-equivalence counter-netlist-equivalence test-counter-netlist-equivalence" \
	    "layout=$(MAKE) --no-print-directory ci-flow" \
	    "unknowns=$(MAKE) --no-print-directory xcheck test-xcheck random-start test-random-start" \
	    "cordic=$(MAKE) --no-print-directory cordic-range test-cordic-range" \
	    "periods=$(MAKE) --no-print-directory bench-periods" \
	    "shift-change=$(MAKE) --no-print-directory shift-change test-shift-change"
include mk/checks.mk
include mk/workload.mk
include mk/reset_domains.mk
include mk/bench.mk
include mk/shift_change.mk
include mk/mbist.mk
include mk/top.mk
include mk/equivalence.mk
include mk/density.mk
include tests/power/glitch.mk
include mk/timed_power.mk
include mk/trial.mk
include mk/layers.mk
include mk/current_density.mk
include mk/fill_estimate.mk
