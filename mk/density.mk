# METAL DENSITY
# The kit's density deck on the block's filled GDS, as figures for the
# chip's fill. Violations are reported, not judged, and only a run that did
# not finish or a report that lacks a rule or cannot be read fails the
# target. The summary is a hand-off view, and sign-off holds the committed
# copy to it.
.PHONY: density update-density test-density

PDK_ROOT ?= /opt/pdk
DENSITY_GDS ?= $(BUILD)/final/$(DESIGN).gds
DENSITY_TOP ?= $(DESIGN)
DENSITY_DIR = $(BUILD)/density
DENSITY_THREADS := 4
DENSITY_VIEW = $(VIEWS)/$(DESIGN).density.txt
DENSITY_COPY := flow/$(DESIGN)/density.txt

DENSITY_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
DENSITY_RUN := $(DENSITY_KLAYOUT)/tech/drc/run_drc.py
DENSITY_RULE_VALUES := $(DENSITY_KLAYOUT)/tech/drc/rule_decks/sg13g2_tech_default.json \
    $(DENSITY_KLAYOUT)/python/sg13g2_pycell_lib/sg13g2_tech_mod.json

# The deck names its report and log after the GDS file and the top cell.
DENSITY_NAME = $(basename $(notdir $(DENSITY_GDS)))_$(DENSITY_TOP)_density
DENSITY_REPORT = $(DENSITY_DIR)/$(DENSITY_NAME).lyrdb
DENSITY_LOG = $(DENSITY_DIR)/$(DENSITY_NAME).log
DENSITY_SUMMARY = $(LAYOUT_PYTHON) scripts/density_summary.py --rule-values $(DENSITY_RULE_VALUES) \
    --gds $(DENSITY_GDS) --top $(DENSITY_TOP) --threads $(DENSITY_THREADS)

views: $(DENSITY_VIEW)

density: $(DENSITY_VIEW)
	@cat $<

$(DENSITY_VIEW): $(DENSITY_REPORT) $(call hashes,scripts/density_summary.py)
	@mkdir -p $(@D)
	@$(DENSITY_SUMMARY) --report $(DENSITY_REPORT) --log $(DENSITY_LOG) > $@.new \
	    || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@

update-density: $(DENSITY_VIEW)
	cp $< $(DENSITY_COPY)

# The kit's script exits 1 both on violations and on a crash of the deck, so
# the run counts only when its log names the violations. PDK is set here
# because the shell's own may name another kit.
$(DENSITY_REPORT): $(DENSITY_GDS)
	@test -s $(DENSITY_GDS) || { echo "density: FAIL no GDS at $(DENSITY_GDS)"; exit 1; }
	@rm -rf $(DENSITY_DIR) && mkdir -p $(DENSITY_DIR)
	@echo "density: kit deck on $(DENSITY_GDS), top $(DENSITY_TOP), $(DENSITY_THREADS) threads"
	@start=$$(date +%s); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(DENSITY_KLAYOUT) $(LAYOUT_PYTHON) $(DENSITY_RUN) \
	    --path=$(DENSITY_GDS) --topcell=$(DENSITY_TOP) --run_dir=$(DENSITY_DIR) \
	    --density_only --density_thr=$(DENSITY_THREADS) > $(DENSITY_DIR)/run.log 2>&1; \
	status=$$?; \
	echo "density: $$(( $$(date +%s) - start )) s, kit script exit $$status" | tee $(DENSITY_DIR)/density.time; \
	if [ $$status -ne 0 ] && ! grep -q "Violations were detected in the layout" $(DENSITY_DIR)/run.log; then \
	    tail -20 $(DENSITY_DIR)/run.log; echo "density: FAIL the kit's run did not finish"; exit 1; \
	fi; \
	test -s $@ || { echo "density: FAIL no report $@"; exit 1; }

# PLANTED FAULTS
# The summary must pass on the run's own report and log, give the same
# summary from copies in another folder, and fail on copies that are
# missing, empty, truncated, carry a line it cannot parse, lack a rule or
# give a window's figure that the GDS does not hold.
test-density: $(DENSITY_REPORT)
	DENSITY_REPORT=$(DENSITY_REPORT) DENSITY_LOG=$(DENSITY_LOG) DENSITY_GDS=$(DENSITY_GDS) FAULT_DIR=$(DENSITY_DIR)/faults \
	    DENSITY_SUMMARY="$(LAYOUT_PYTHON) scripts/density_summary.py --rule-values $(DENSITY_RULE_VALUES) --top $(DENSITY_TOP) --threads $(DENSITY_THREADS)" \
	    tests/cases/density/run.sh
