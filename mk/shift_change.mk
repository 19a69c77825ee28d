# LIVE SHIFTS AND CTRL CHANGES
# Frames of 24 sensors stream in every clk cycle while SHIFTS or CTRL is
# written, and every word of the run is judged against the reference model,
# where each sample in the normalizer at the take may use the old or the new
# value of each field. A snapshot follows the change while the stream runs,
# and its copy must hold the counters of the core's take. Each case runs at
# both grades' periods, four runs side by side with one thread each.
ifndef SHIFT_CHANGE_MK
SHIFT_CHANGE_MK := $(lastword $(MAKEFILE_LIST))

.PHONY: shift-change test-shift-change shift-change-runs

SHIFT_DIR ?= $(CHECKS)/shift_change
SHIFT_RTL ?= $(RTL_FILES)
SHIFT_PERIODS := 7.5 6.667
SHIFT_JOBS := 4

# name:CTRL before:CTRL after:SHIFTS before:SHIFTS after:samples before the write
SHIFT_FIELD_CASES := offset_down:7F:7F:40F:400:1512 gain_down:7F:7F:C08:008:1519 both_down:7F:7F:C0A:402:1526 \
    both_up:7F:7F:402:C0A:1533
SHIFT_ENABLE_CASES := offset_off:7F:71:806:806:1540 gain_off:7F:0F:806:806:1547 tracking_on:01:7F:806:806:1554 \
    offset_on:71:7F:806:806:1561 mixed_off:7F:2B:806:806:1568
SHIFT_CASES = $(SHIFT_FIELD_CASES) $(SHIFT_ENABLE_CASES)

SHIFT_RUNS = $(foreach period,$(SHIFT_PERIODS),$(foreach case,$(SHIFT_CASES),$(firstword $(subst :, ,$(case)))_$(period)))
SHIFT_RESULTS = $(patsubst %,$(SHIFT_DIR)/%.result,$(SHIFT_RUNS))

SHIFT_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f $(SHIFT_CHANGE_MK)

shift-change:
	$(call file_list,shift_change,$(SHIFT_DIR)/files.f,$(CELL_MODELS) $(SRAM_MODELS) $(SHIFT_RTL) tb/shift_change_tb.sv)
	@rm -f $(SHIFT_DIR)/*.result $(SHIFT_DIR)/*.log $(SHIFT_DIR)/*.trace $(SHIFT_DIR)/*.check
	@start=$$(date +%s); \
	$(SHIFT_MAKE) -j $(SHIFT_JOBS) SIM_THREADS=1 SHIFT_DIR=$(SHIFT_DIR) shift-change-runs || exit 1; \
	runs=$(words $(SHIFT_RUNS)); \
	passed=$$(cat /dev/null $(SHIFT_RESULTS) 2>/dev/null | grep -c ": pass,"); \
	words=$$(cat /dev/null $(SHIFT_RESULTS) 2>/dev/null | sed -n 's/.*: pass, \([0-9]*\) words judged.*/\1/p' | awk '{ n += $$1 } END { print n + 0 }'); \
	if [ "$$passed" -ne "$$runs" ]; then \
	    echo "shift_change: FAIL $$(( runs - passed )) of $$runs runs in $$(( $$(date +%s) - start )) s"; exit 1; \
	fi; \
	echo "shift_change: PASS $$runs runs, $$words words judged, in $$(( $$(date +%s) - start )) s"

shift-change-runs: $(SHIFT_RESULTS)

# The verdict needs the simulator's clean exit, the testbench's own PASS
# (the take found inside the CFG_BUSY window) and then the model's PASS. A
# model FAIL on the words themselves is named MISMATCH, and one on the
# snapshot's copy SNAPSHOT, apart from a run that stopped or was judged on
# nothing.
$(SHIFT_DIR)/%.result: FORCE
	@run=$*; name=$${run%_*}; period=$${run##*_}; \
	for case in $(SHIFT_CASES); do \
	    IFS=: read case_name ctrl_before ctrl_after before after samples <<< "$$case"; \
	    [ "$$case_name" = "$$name" ] && break; \
	done; \
	[ "$$case_name" = "$$name" ] || { echo "shift_change: $$name at $$period ns: FAIL no such case" | tee $@; exit 0; }; \
	log=$(SHIFT_DIR)/$$run.log; trace=$(SHIFT_DIR)/$$run.trace; check=$(SHIFT_DIR)/$$run.check; \
	start=$$EPOCHREALTIME; \
	timeout $(CHECK_SECONDS) $(call sim_check,$(SHIFT_DIR)/files.f,shift_change_tb,$(CHECK_SEED)) \
	    +period_ns=$$period +ctrl_before=$$ctrl_before +ctrl_after=$$ctrl_after +shifts_before=$$before \
	    +shifts_after=$$after +change_samples=$$samples +trace=$$trace \
	    > $$log 2>&1; \
	status=$$?; \
	if [ "$$status" -eq 124 ]; then verdict="FAIL stopped after $(CHECK_SECONDS) s"; \
	elif grep -q "^shift_change_tb: FAIL" $$log; then verdict="FAIL $$(grep -m 1 '^shift_change_tb: FAIL' $$log)"; \
	elif [ "$$status" -ne 0 ]; then verdict="FAIL simulator exit status $$status"; \
	elif ! grep -q "^shift_change_tb: PASS" $$log; then verdict="FAIL no testbench verdict"; \
	elif grep -q -v "^shift_change_tb: " $$log; then verdict="FAIL unparsed lines in the log"; \
	else \
	    $(PYTHON) model/shift_change.py $$trace --name $$name > $$check 2>&1; \
	    status=$$?; \
	    last=$$(grep -E "^shift_change: (PASS|FAIL)" $$check | tail -1); \
	    if [ "$$status" -eq 0 ] && [ -n "$$last" ] && [ "$${last#shift_change: PASS}" != "$$last" ]; then \
	        verdict="pass, $$(echo "$$last" | sed 's/.*: \([0-9]* words judged, [0-9]* after the take, .*\)$$/\1/')"; \
	    elif [ "$$status" -eq 1 ] && echo "$$last" | grep -q "words differ from the model$$"; then \
	        verdict="FAIL MISMATCH $$(echo "$$last" | sed 's/.*: \([0-9]* of [0-9]* words differ\).*/\1/')"; \
	    elif [ "$$status" -eq 1 ] && echo "$$last" | grep -q "snapshot counters differ from the counts at its take$$"; then \
	        verdict="FAIL SNAPSHOT $$(echo "$$last" | sed 's/.*: \([0-9]* of [0-9]* snapshot counters differ\).*/\1/')"; \
	    else verdict="FAIL model check: $${last:-exit status $$status, no verdict}"; fi; \
	fi; \
	seconds=$$(awk -v start=$$start -v end=$$EPOCHREALTIME 'BEGIN { printf "%.1f", end - start }'); \
	echo "shift_change: $$name at $$period ns: $$verdict, $$seconds s, $$log" | tee $@

# RELEASE 5.0 AND THE PLANTED FAULTS
# The release's RTL masks each dither term with the shift of the sample's
# entry and shifts with the live value, so every SHIFTS case must end on
# MISMATCH at both periods. From small to large shifts a tracker is one code
# off, which the words of these cases still show. The release reads each
# enable once, as the RTL does, so its CTRL cases are listed and not judged.
# The planted fault gives slice 2 the enables of the sample's entry while
# the other slices read them live, so every CTRL case must end on MISMATCH
# there. The snapshot fault reloads the held snapshot in every core cycle,
# so every case must end on SNAPSHOT. A run that stops, crashes or fails for
# any other reason makes the test fail, since it says nothing of the fault.
SHIFT_RELEASE := fb2160a
SHIFT_RELEASE_DIR := $(CHECKS)/shift_change_release
SHIFT_FAULT := tests/faults/slice_enables_at_entry.patch
SHIFT_FAULT_DIR := $(CHECKS)/shift_change_fault
SHIFT_ENABLE_RUNS = $(words $(foreach period,$(SHIFT_PERIODS),$(SHIFT_ENABLE_CASES)))
SHIFT_SNAPSHOT_FAULT := tests/faults/snapshot_take_every_cycle.patch
SHIFT_SNAPSHOT_DIR := $(CHECKS)/shift_change_snapshot

shift_names = $(foreach case,$(1),$(firstword $(subst :, ,$(case))))

# $(call shift_caught,OUT,RUNS,CASES,DESIGN,VERDICT,DETAIL)
# OUT must hold RUNS results, each ending on pass or FAIL VERDICT, and every
# run of CASES must end on FAIL VERDICT. The results and the first two lines
# of each case's check that start with DETAIL are printed.
define shift_caught
results=$$(ls $(1)/*.result 2>/dev/null | wc -l); \
broken=$$(cat /dev/null $(1)/*.result 2>/dev/null | grep -v -c -e ": pass," -e ": FAIL $(5)"); \
missed=; \
for name in $(call shift_names,$(3)); do \
    for period in $(SHIFT_PERIODS); do \
        grep -q ": FAIL $(5)" $(1)/$${name}_$$period.result 2>/dev/null || missed="$$missed $$name@$$period"; \
    done; \
done; \
if [ "$$results" -ne $(2) ]; then \
    echo "test-shift-change: FAIL $$results results for $(2) runs on $(4)"; exit 1; \
elif [ "$$broken" -ne 0 ]; then \
    grep -h -v -e ": pass," -e ": FAIL $(5)" $(1)/*.result; \
    echo "test-shift-change: FAIL $$broken runs on $(4) ended on neither pass nor $(5)"; exit 1; \
elif [ -n "$$missed" ]; then \
    echo "test-shift-change: FAIL no $(5) on $(4) in$$missed"; exit 1; \
fi; \
cat $(1)/*.result | sed 's/^shift_change: /    /; s/, [0-9.]* s, [^ ]*$$//'; \
for name in $(call shift_names,$(3)); do \
    grep -h -m 2 "^shift_change: $(6)" $(1)/$${name}_$(firstword $(SHIFT_PERIODS)).check | sed "s/^shift_change: /    $$name: /"; \
done
endef

test-shift-change:
	@rm -rf $(SHIFT_RELEASE_DIR) $(SHIFT_FAULT_DIR) $(SHIFT_SNAPSHOT_DIR) \
	    && mkdir -p $(SHIFT_RELEASE_DIR)/rtl $(SHIFT_FAULT_DIR) $(SHIFT_SNAPSHOT_DIR)
	@files=$$(git show $(SHIFT_RELEASE):design.json | $(PYTHON) -c "import json, sys; print(' '.join(json.load(sys.stdin)['files']))") \
	    || { echo "test-shift-change: FAIL no design description in $(SHIFT_RELEASE)"; exit 1; }; \
	for file in $$files; do \
	    git show $(SHIFT_RELEASE):$$file > $(SHIFT_RELEASE_DIR)/$$file \
	        || { echo "test-shift-change: FAIL no $$file in $(SHIFT_RELEASE)"; exit 1; }; \
	done; \
	printf '$(SHIFT_RELEASE_DIR)/%s ' $$files > $(SHIFT_RELEASE_DIR)/rtl_files.txt
	@cp -r rtl $(SHIFT_FAULT_DIR)/ && cp -r rtl $(SHIFT_SNAPSHOT_DIR)/
	@patch -p1 --no-backup-if-mismatch -s -d $(SHIFT_FAULT_DIR) < $(SHIFT_FAULT) \
	    || { echo "test-shift-change: FAIL $(SHIFT_FAULT) does not apply"; exit 1; }
	@patch -p1 --no-backup-if-mismatch -s -d $(SHIFT_SNAPSHOT_DIR) < $(SHIFT_SNAPSHOT_FAULT) \
	    || { echo "test-shift-change: FAIL $(SHIFT_SNAPSHOT_FAULT) does not apply"; exit 1; }
	@$(SHIFT_MAKE) shift-change SHIFT_DIR=$(SHIFT_RELEASE_DIR)/out \
	    SHIFT_RTL="$$(cat $(SHIFT_RELEASE_DIR)/rtl_files.txt)" > $(SHIFT_RELEASE_DIR).log 2>&1; \
	status=$$?; \
	grep -E "^shift_change: (PASS|FAIL)" $(SHIFT_RELEASE_DIR).log | tail -1 | sed 's/^shift_change: /release 5.0: /'; \
	test "$$status" -ne 0 || { echo "test-shift-change: FAIL release 5.0 passes"; exit 1; }; \
	$(call shift_caught,$(SHIFT_RELEASE_DIR)/out,$(words $(SHIFT_RUNS)),$(SHIFT_FIELD_CASES),release 5.0,MISMATCH,sensor)
	@$(SHIFT_MAKE) shift-change SHIFT_DIR=$(SHIFT_FAULT_DIR)/out SHIFT_CASES="$(SHIFT_ENABLE_CASES)" \
	    SHIFT_RTL="$(patsubst rtl/%,$(SHIFT_FAULT_DIR)/rtl/%,$(RTL_FILES))" > $(SHIFT_FAULT_DIR).log 2>&1; \
	status=$$?; \
	grep -E "^shift_change: (PASS|FAIL)" $(SHIFT_FAULT_DIR).log | tail -1 | sed 's/^shift_change: /planted fault: /'; \
	test "$$status" -ne 0 || { echo "test-shift-change: FAIL the planted fault passes"; exit 1; }; \
	$(call shift_caught,$(SHIFT_FAULT_DIR)/out,$(SHIFT_ENABLE_RUNS),$(SHIFT_ENABLE_CASES),$(SHIFT_FAULT),MISMATCH,sensor)
	@$(SHIFT_MAKE) shift-change SHIFT_DIR=$(SHIFT_SNAPSHOT_DIR)/out \
	    SHIFT_RTL="$(patsubst rtl/%,$(SHIFT_SNAPSHOT_DIR)/rtl/%,$(RTL_FILES))" > $(SHIFT_SNAPSHOT_DIR).log 2>&1; \
	status=$$?; \
	grep -E "^shift_change: (PASS|FAIL)" $(SHIFT_SNAPSHOT_DIR).log | tail -1 | sed 's/^shift_change: /snapshot fault: /'; \
	test "$$status" -ne 0 || { echo "test-shift-change: FAIL the snapshot fault passes"; exit 1; }; \
	$(call shift_caught,$(SHIFT_SNAPSHOT_DIR)/out,$(words $(SHIFT_RUNS)),$(SHIFT_CASES),$(SHIFT_SNAPSHOT_FAULT),SNAPSHOT,snapshot [A-Z_]* reads)
	@echo "test-shift-change: pass, release 5.0 ($(SHIFT_RELEASE)) fails on its words in $(words $(SHIFT_FIELD_CASES))" \
	    "SHIFTS cases, $(SHIFT_FAULT) in $(words $(SHIFT_ENABLE_CASES)) CTRL cases and $(SHIFT_SNAPSHOT_FAULT)" \
	    "on its snapshot in all $(words $(SHIFT_CASES)) cases at $(SHIFT_PERIODS) ns"

endif
