# FUNCTIONAL ECO 1
# Release 1.0 stays as it is. The change to its RTL, model and testbench is a
# patch that is applied to a copy, and the ECO stage edits a copy of release
# 1.0's routed database, so the two share every stage up to routing.
.PHONY: eco1-source eco1-synth eco1-model eco1-cases eco1 eco1-final eco1-gds eco1-views eco1-checks \
        eco1-function eco1-contrast eco1-signoff

ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCH := eco/eco1.patch
ECO1_DESIGN := eco/demod-eco1.json
ECO1_CONFIG := signoff/demod-eco1.toml
ECO1_SOURCES := $(shell git ls-files rtl tb model tests/test_model.py tests/cases 2>/dev/null)
ECO1_RTL := $(patsubst %,$(ECO1_SRC)/%,$(RTL_FILES))

# PATCHED COPY
# The copy holds the release 1.0 sources with the patch applied, and its test
# cases are written again by the patched model.
eco1-source: $(ECO1_SRC)/patched

$(ECO1_SRC)/patched: $(call hashes,$(ECO1_PATCH) $(ECO1_SOURCES))
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)/tests
	@cp -r rtl tb model $(ECO1_SRC)/ && cp -r tests/cases tests/test_model.py $(ECO1_SRC)/tests/
	patch -p1 --no-backup-if-mismatch -s -d $(ECO1_SRC) < $(ECO1_PATCH)
	cd $(ECO1_SRC) && $(PYTHON) model/gen_cases.py > gen_cases.log
	@touch $@

$(ECO1_RTL): $(ECO1_SRC)/patched

eco1-model: $(ECO1_SRC)/patched
	cd $(ECO1_SRC) && $(PYTHON) tests/test_model.py

# SYNTHESIS OF THE PATCHED RTL
# Sign-off proves the ECO netlist equal to this one.
ECO1_SYNTH := $(ECO1)/synth/$(DESIGN).v

eco1-synth: $(ECO1_SYNTH)

$(ECO1_SYNTH): $(call hashes,$(ECO1_RTL) $(SDC) tools/synth.tcl tools/tools.mk flow/demod/setup.tcl)
	@mkdir -p $(ECO1)/synth $(ECO1)/logs
	$(SYNTH) $(ECO1)/synth $(SYNTH_THREADS) $(SDC) $(ECO1_RTL) > $(ECO1)/logs/synth.log 2>&1 \
	    || (tail -30 $(ECO1)/logs/synth.log; exit 1)
	@$(SYNTH_SUMMARY) $(ECO1)/logs/synth.log

# ECO STAGE
# The edit runs on release 1.0's routed database with its extracted wires and
# chain report, and the final stage of release 1.0 then fills and checks it.
ECO1_START := $(call stage_db,route)

eco1: $(ECO1)/eco/$(DESIGN).odb

$(ECO1)/eco/$(DESIGN).odb: $(ECO1_START) $(call hashes,flow/demod/eco1.tcl) $(LAYOUT_SETUP)
	@mkdir -p $(ECO1)/eco $(ECO1)/logs
	@start=$$(date +%s); \
	FLOW_BUILD_DIR=$(ECO1) FLOW_SDC=$(SDC) FLOW_THREADS=$(PNR_THREADS) FLOW_ECO_START=$(ECO1_START) \
	    FLOW_ECO_START_SPEF=$(BUILD)/route/$(DESIGN).%c.spef FLOW_ECO_START_CHAINS=$(BUILD)/scan_stitch/chains.txt \
	    $(PNR) flow/demod/eco1.tcl > $(ECO1)/logs/eco.log 2>&1 \
	    || { tail -40 $(ECO1)/logs/eco.log; exit 1; }; \
	echo "stage eco1: $$(( $$(date +%s) - start )) s" | tee $(ECO1)/logs/eco.time

# FINAL STAGE, GDS AND VIEWS
# Release 1.0's own scripts, run in the ECO's build folder.
ECO1_FINAL := $(ECO1)/final/$(DESIGN).odb
ECO1_DEF := $(ECO1)/final/$(DESIGN).def
ECO1_GDS := $(ECO1)/final/$(DESIGN).gds
ECO1_VIEWS := $(ECO1)/views
ECO1_VIEW_FILES := $(addprefix $(ECO1_VIEWS)/$(DESIGN),.gds .lef .pins .slow.lib .fast.lib .func.sdc .shift.sdc .v .slow.spef .fast.spef .png .timing.txt .feeds.toml)

eco1-final: $(ECO1_FINAL)
eco1-gds: $(ECO1_GDS)
eco1-views: $(ECO1_VIEW_FILES)

$(ECO1_FINAL): $(ECO1)/eco/$(DESIGN).odb $(call hashes,flow/demod/final.tcl) $(LAYOUT_SETUP)
	@mkdir -p $(ECO1)/final
	FLOW_BUILD_DIR=$(ECO1) FLOW_SDC=$(SDC) FLOW_THREADS=$(PNR_THREADS) FLOW_FINAL_FROM=eco \
	    $(PNR) flow/demod/final.tcl > $(ECO1)/logs/final.log 2>&1 \
	    || { tail -40 $(ECO1)/logs/final.log; exit 1; }

$(ECO1_GDS): $(ECO1_FINAL) $(call hashes,scripts/stream_gds.py)
	$(LAYOUT_PYTHON) scripts/stream_gds.py --def $(ECO1_DEF) --out $@ --top $(DESIGN) \
	    --map $(call setting,layer_map) \
	    --lef $(call setting,tech_lef) $(call setting,cell_lef) $(call setting,sram_lefs) \
	    --gds $(call setting,cell_gds) $(call setting,sram_gds) \
	    > $(ECO1)/logs/gds.log 2>&1 || { grep -v BLK $(ECO1)/logs/gds.log | tail -20; exit 1; }
	@tail -1 $(ECO1)/logs/gds.log

define run_eco1_view
	@mkdir -p $(ECO1_VIEWS)
	FLOW_BUILD_DIR=$(ECO1) FLOW_SDC=$(SDC) FLOW_THREADS=$(PNR_THREADS) $(2) \
	    $(PNR) flow/demod/$(1).tcl > $(ECO1)/logs/$(3).log 2>&1 \
	    || { tail -20 $(ECO1)/logs/$(3).log; exit 1; }
endef

$(ECO1_VIEWS)/$(DESIGN).lef $(ECO1_VIEWS)/$(DESIGN).pins &: $(ECO1_FINAL) $(call hashes,flow/demod/views_abstract.tcl)
	$(call run_eco1_view,views_abstract,,views_abstract)

$(ECO1_VIEWS)/$(DESIGN).%.lib: $(ECO1_FINAL) $(call hashes,flow/demod/views_liberty.tcl)
	$(call run_eco1_view,views_liberty,FLOW_CORNER=$*,views_liberty_$*)

$(ECO1_VIEWS)/$(DESIGN).func.sdc $(ECO1_VIEWS)/$(DESIGN).shift.sdc: $(ECO1_VIEWS)/$(DESIGN).%.sdc: $(ECO1_FINAL) $(call hashes,flow/demod/views_sdc.tcl)
	$(call run_eco1_view,views_sdc,FLOW_MODE=$*,views_sdc_$*)

$(ECO1_VIEWS)/$(DESIGN).gds: $(ECO1_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(ECO1_VIEWS)/$(DESIGN).v $(ECO1_VIEWS)/$(DESIGN).slow.spef $(ECO1_VIEWS)/$(DESIGN).fast.spef: $(ECO1_VIEWS)/%: $(ECO1_FINAL)
	@mkdir -p $(@D)
	cp $(ECO1)/final/$* $@

$(ECO1_VIEWS)/$(DESIGN).timing.txt: $(ECO1_FINAL)
	@mkdir -p $(@D)
	cp $(ECO1)/final/summary.txt $@

$(ECO1_VIEWS)/$(DESIGN).png: $(ECO1_FINAL) $(call hashes,scripts/layout_picture.tcl)
	@mkdir -p $(@D)
	$(call draw_picture,$(ECO1_DEF))

$(ECO1_VIEWS)/$(DESIGN).feeds.toml: $(ECO1_FINAL) $(call hashes,scripts/feed_points.tcl)
	@mkdir -p $(@D)
	FEED_DEF=$(ECO1_DEF) FEED_TOML=$@ $(PNR) scripts/feed_points.tcl > $(ECO1)/logs/feeds.log 2>&1 \
	    || { tail -20 $(ECO1)/logs/feeds.log; exit 1; }

# CHECKS OF THE ECO LAYOUT
# Release 1.0's own checks, on the ECO's netlist, layout and patched RTL.
# The abstract and the pin order must equal release 1.0's.
ECO1_CHECKS := build/checks/eco1

eco1-checks: $(ECO1_VIEW_FILES) $(ECO1_GDS) $(ECO1_RTL)
	FLOW_BUILD_DIR=$(ECO1) FLOW_SDC=$(SDC) $(PNR) scripts/tracker_loop_slack.tcl 2>&1 | tee $(ECO1)/logs/tracker_loop.log \
	    | grep -E "^(worst setup|tracker_loop slack|FLOW FAIL)"; exit $${PIPESTATUS[0]}
	CHECK_STAGE=final CHECK_DEF=$(ECO1_DEF) $(PNR) scripts/check_floorplan.tcl 2>&1 | tee $(ECO1)/logs/check_final.log \
	    | grep -E "^(check_floorplan|FAIL)"; exit $${PIPESTATUS[0]}
	$(LAYOUT_PYTHON) scripts/check_gds.py --gds $(ECO1_GDS) --def $(ECO1_DEF) --top $(DESIGN) \
	    --keepout-width-share $(call setting,keepout_width_share) --keepout-height-share $(call setting,keepout_height_share)
	$(PYTHON) scripts/check_pins.py --pins $(ECO1_VIEWS)/$(DESIGN).pins --lef $(ECO1_VIEWS)/$(DESIGN).lef --def $(ECO1_DEF)
	@for view in $(DESIGN).lef $(DESIGN).pins; do \
	    cmp -s $(ECO1_VIEWS)/$$view $(VIEWS)/$$view || { echo "eco1: FAIL $$view differs from release 1.0's"; exit 1; }; \
	    echo "eco1: $$view equal to release 1.0's"; \
	done
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO1)/final/$(DESIGN).v SCAN_CHAINS=$(ECO1)/eco/chains.txt \
	    SCAN_DIR=$(ECO1_CHECKS)/scan_shift
	$(MAKE) --no-print-directory xcheck XCHECK_RTL="$(ECO1_RTL)" XCHECK_NETLIST=$(ECO1)/final/$(DESIGN).v \
	    XCHECK_DIR=$(ECO1_CHECKS)/xcheck
	$(MAKE) --no-print-directory cordic-range DESIGN_JSON=$(ECO1_DESIGN) CORDIC_RANGE_DIR=$(ECO1_CHECKS)/cordic_range \
	    CORDIC_RANGE_FILES="$(CELL_MODELS) $(SRAM_MODELS) $(ECO1_RTL) $(ECO1_SRC)/tb/demod_tb.sv tb/cordic_range_tb.sv"
	COMPOSITION_DEF=$(ECO1_DEF) $(PNR) scripts/cell_composition.tcl > $(ECO1)/logs/composition.log 2>&1; \
	    status=$$?; grep -E "^(class|ties|cell_composition|[a-zA-Z ,]+ +[0-9]+$$)" $(ECO1)/logs/composition.log \
	    | tee $(ECO1)/final/composition.txt; exit $$status
	$(MAKE) --no-print-directory macro-inputs MACRO_DEF=$(ECO1_DEF)

# SIGN-OFF OF THE ECO
# Sign-off under the ECO's own configuration, then the project's checks that
# read its reports, and the top-level run on release 1.1's views.
ECO1_SIGNOFF := $(SIGNOFF_OUT)/demod-eco1
ECO1_RUN ?= $(SIGNOFF_RUN)

eco1-signoff: eco1-synth eco1-views eco1-checks
	signoff run $(ECO1_CONFIG) $(SIGNOFF_FLAGS) --out $(ECO1_SIGNOFF)
	FLOW_BUILD_DIR=$(ECO1) FLOW_SDC=$(SDC) TRACKER_SPEF=$(ECO1_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	    $(PNR) scripts/tracker_loop_slack.tcl 2>&1 | tee $(ECO1)/logs/tracker_loop_signoff.log \
	    | grep -E "^(worst setup|tracker_loop slack|FLOW FAIL)"; exit $${PIPESTATUS[0]}
	$(MAKE) --no-print-directory timing-summary RUN=$(ECO1_RUN) SIGNOFF_DIR=$(ECO1_SIGNOFF) \
	    FLOW_SUMMARY=$(ECO1)/final/summary.txt TIMING_SUMMARY=$(ECO1_VIEWS)/$(DESIGN).timing.txt
	$(MAKE) --no-print-directory manifest VIEWS=$(ECO1_VIEWS)
	$(MAKE) --no-print-directory top TOP_VIEWS=$(ECO1_VIEWS) TOP_BUILD=$(ECO1)/top

# The testbench, coverage and mutants on the patched RTL, as in CI.
eco1-function: $(ECO1_SRC)/patched
	signoff run $(ECO1_CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/eco1-function

# NEW RUNS BEFORE AND AFTER
# The testbench runs that the patch adds must fail on release 1.0's RTL and
# pass on the patched RTL, both with the patched testbench.
ECO1_CONTRAST := $(ECO1_CHECKS)/contrast

eco1-contrast: $(ECO1_SRC)/patched
	$(call file_list,eco_contrast,$(ECO1_CONTRAST)/before.f,$(CELL_MODELS) $(SRAM_MODELS) $(RTL_FILES) $(ECO1_SRC)/tb/demod_tb.sv)
	$(call file_list,eco_contrast,$(ECO1_CONTRAST)/after.f,$(CELL_MODELS) $(SRAM_MODELS) $(ECO1_RTL) $(ECO1_SRC)/tb/demod_tb.sv)
	SIM_BEFORE="$(call sim_check,$(ECO1_CONTRAST)/before.f,demod_tb,$(CHECK_SEED))" \
	    SIM_AFTER="$(call sim_check,$(ECO1_CONTRAST)/after.f,demod_tb,$(CHECK_SEED))" \
	    CHECK_SECONDS=$(CHECK_SECONDS) OUT_DIR=$(ECO1_CONTRAST) OLD_JSON=$(DESIGN_JSON) NEW_JSON=$(ECO1_DESIGN) \
	    PYTHON=$(PYTHON) scripts/eco_contrast.sh

# The check must fail when the RTL before the change already has it.
.PHONY: test-eco1-contrast
test-eco1-contrast: $(ECO1_SRC)/patched
	$(call file_list,eco_contrast,$(ECO1_CONTRAST)/after.f,$(CELL_MODELS) $(SRAM_MODELS) $(ECO1_RTL) $(ECO1_SRC)/tb/demod_tb.sv)
	@SIM_BEFORE="$(call sim_check,$(ECO1_CONTRAST)/after.f,demod_tb,$(CHECK_SEED))" \
	    SIM_AFTER="$(call sim_check,$(ECO1_CONTRAST)/after.f,demod_tb,$(CHECK_SEED))" \
	    CHECK_SECONDS=$(CHECK_SECONDS) OUT_DIR=$(ECO1_CONTRAST)_fault OLD_JSON=$(DESIGN_JSON) NEW_JSON=$(ECO1_DESIGN) \
	    PYTHON=$(PYTHON) scripts/eco_contrast.sh > $(ECO1_CONTRAST)_fault.log 2>&1; status=$$?; \
	    tail -1 $(ECO1_CONTRAST)_fault.log; \
	    if [ $$status -ne 0 ] && grep -q "FAIL 3 of 6 outcomes wrong" $(ECO1_CONTRAST)_fault.log; then \
	        echo "test-eco1-contrast: pass, the patched RTL on both sides fails the check"; \
	    else echo "test-eco1-contrast: FAIL the check passed the patched RTL as the RTL before the change"; exit 1; fi

# The README's picture is release 1.1's final layout at 700 pixels.
.PHONY: eco1-doc-picture
eco1-doc-picture: $(ECO1_FINAL) $(call hashes,scripts/layout_picture.tcl)
	PICTURE_DEF=$(ECO1_DEF) PICTURE_PNG=doc/layout.png PICTURE_WIDTH=700 QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_init -threads $(PNR_THREADS) scripts/layout_picture.tcl > $(ECO1)/logs/doc_picture.log 2>&1 \
	    || { tail -20 $(ECO1)/logs/doc_picture.log; exit 1; }
