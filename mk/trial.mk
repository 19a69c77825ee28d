# METAL-ONLY TRIAL
# A trial change on a copy of the final database, built in a folder of its
# own. The source build is read and never written.
.PHONY: trial signoff-trial

TRIAL := build/trial
TRIAL_SOURCE := $(BUILD)
TRIAL_EDITS := flow/demod/trial_edits.tcl
TRIAL_DB := $(TRIAL)/final/$(DESIGN).odb

# The GDS and the views come from the main targets run on the trial build,
# with its database taken as made. The netlist that sign-off compares with is
# the source's synthesis, which a metal-only change keeps.
trial: $(TRIAL_DB)
	@$(MAKE) --no-print-directory gds views BUILD=$(TRIAL) -o $(TRIAL_DB)

# The source's database is checked here rather than named as a prerequisite,
# since its own rule would rebuild the source's flow. The main targets' run
# on the trial build keeps the Makefile's rule, which -o stops.
ifneq ($(BUILD),$(TRIAL))
$(TRIAL_DB): $(call hashes,flow/demod/eco_metal.tcl flow/lib/eco_metal.tcl $(TRIAL_EDITS)) $(LAYOUT_SETUP)
	@test -s $(TRIAL_SOURCE)/final/$(DESIGN).odb || { echo "trial: no final database in $(TRIAL_SOURCE)"; exit 1; }
	rm -rf $(TRIAL)/final $(TRIAL)/views
	@mkdir -p $(TRIAL)/synth $(TRIAL)/logs
	cp $(TRIAL_SOURCE)/synth/$(DESIGN).v $(TRIAL)/synth/$(DESIGN).v
	@start=$$(date +%s); \
	FLOW_BUILD_DIR=$(TRIAL) FLOW_SDC=$(SDC) FLOW_THREADS=$(PNR_THREADS) \
	FLOW_ECO_SOURCE=$(TRIAL_SOURCE) FLOW_ECO_EDITS=$(TRIAL_EDITS) \
	    $(PNR) flow/demod/eco_metal.tcl > $(TRIAL)/logs/eco_metal.log 2>&1 \
	    || { tail -40 $(TRIAL)/logs/eco_metal.log; exit 1; }; \
	echo "stage eco_metal: $$(( $$(date +%s) - start )) s" | tee $(TRIAL)/logs/eco_metal.time
	@grep -E "^(trial|eco_metal|check_places):" $(TRIAL)/logs/eco_metal.log
endif

# Not a release: make signoff leaves it out. The configuration's included
# files name the release's build, so the trial's is given here.
signoff-trial: trial
	env -u CORE_PERIOD_NS signoff run signoff/demod150-trial.toml -D build=$(TRIAL) --out $(SIGNOFF_OUT)/trial
