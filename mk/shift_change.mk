# LIVE SHIFTS CHANGE
# Frames of 24 sensors stream in every clk cycle while SHIFTS is written,
# and every word of the run is judged against the reference model, where
# each sample in the normalizer at the take may use the old or the new value
# of each field. Each case runs at both grades' periods, four runs side by
# side with one thread each.
ifndef SHIFT_CHANGE_MK
SHIFT_CHANGE_MK := $(lastword $(MAKEFILE_LIST))

.PHONY: shift-change test-shift-change shift-change-runs

SHIFT_DIR ?= $(CHECKS)/shift_change
SHIFT_RTL ?= $(RTL_FILES)
SHIFT_PERIODS := 7.5 6.667
SHIFT_JOBS := 4

# name:SHIFTS before:SHIFTS after:samples before the write
SHIFT_CASES := offset_down:0000040F:00000400:1512 gain_down:00000C08:00000008:1519 both_down:00000C0A:00000402:1526 \
    both_up:00000402:00000C0A:1533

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
# model FAIL on the words themselves is named MISMATCH, apart from a run
# that stopped or was judged on nothing.
$(SHIFT_DIR)/%.result: FORCE
	@run=$*; name=$${run%_*}; period=$${run##*_}; \
	for case in $(SHIFT_CASES); do \
	    IFS=: read case_name before after samples <<< "$$case"; \
	    [ "$$case_name" = "$$name" ] && break; \
	done; \
	log=$(SHIFT_DIR)/$$run.log; trace=$(SHIFT_DIR)/$$run.trace; check=$(SHIFT_DIR)/$$run.check; \
	start=$$EPOCHREALTIME; \
	timeout $(CHECK_SECONDS) $(call sim_check,$(SHIFT_DIR)/files.f,shift_change_tb,$(CHECK_SEED)) \
	    +period_ns=$$period +shifts_before=$$before +shifts_after=$$after +change_samples=$$samples +trace=$$trace \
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
	        verdict="pass, $$(echo "$$last" | sed 's/.*: \([0-9]* words judged, [0-9]* after the take\)$$/\1/')"; \
	    elif [ "$$status" -eq 1 ] && echo "$$last" | grep -q "words differ from the model$$"; then \
	        verdict="FAIL MISMATCH $$(echo "$$last" | sed 's/.*: \([0-9]* of [0-9]* words differ\).*/\1/')"; \
	    else verdict="FAIL model check: $${last:-exit status $$status, no verdict}"; fi; \
	fi; \
	seconds=$$(awk -v start=$$start -v end=$$EPOCHREALTIME 'BEGIN { printf "%.1f", end - start }'); \
	echo "shift_change: $$name at $$period ns: $$verdict, $$seconds s, $$log" | tee $@

# RELEASE 5.0
# The release's RTL masks each dither term with the shift of the sample's
# entry and shifts with the live value, so every case must end on MISMATCH
# at both periods. From small to large shifts a tracker is one code off,
# which the words of these cases still show. A run that stops, crashes or
# fails for any other reason makes the test fail, since it says nothing of
# the fault.
SHIFT_RELEASE := fb2160a
SHIFT_RELEASE_DIR := $(CHECKS)/shift_change_release
SHIFT_FAULT_CASES = $(foreach case,$(SHIFT_CASES),$(firstword $(subst :, ,$(case))))

test-shift-change:
	@rm -rf $(SHIFT_RELEASE_DIR) && mkdir -p $(SHIFT_RELEASE_DIR)/rtl
	@files=$$(git show $(SHIFT_RELEASE):design.json | $(PYTHON) -c "import json, sys; print(' '.join(json.load(sys.stdin)['files']))") \
	    || { echo "test-shift-change: FAIL no design description in $(SHIFT_RELEASE)"; exit 1; }; \
	for file in $$files; do \
	    git show $(SHIFT_RELEASE):$$file > $(SHIFT_RELEASE_DIR)/$$file \
	        || { echo "test-shift-change: FAIL no $$file in $(SHIFT_RELEASE)"; exit 1; }; \
	done; \
	printf '$(SHIFT_RELEASE_DIR)/%s ' $$files > $(SHIFT_RELEASE_DIR)/rtl_files.txt
	@$(SHIFT_MAKE) shift-change SHIFT_DIR=$(SHIFT_RELEASE_DIR)/out \
	    SHIFT_RTL="$$(cat $(SHIFT_RELEASE_DIR)/rtl_files.txt)" > $(SHIFT_RELEASE_DIR).log 2>&1; \
	status=$$?; \
	grep -E "^shift_change: (PASS|FAIL)" $(SHIFT_RELEASE_DIR).log | tail -1; \
	out=$(SHIFT_RELEASE_DIR)/out; \
	results=$$(ls $$out/*.result 2>/dev/null | wc -l); \
	broken=$$(cat /dev/null $$out/*.result 2>/dev/null | grep -v -c -e ": pass," -e ": FAIL MISMATCH"); \
	missed=; \
	for name in $(SHIFT_FAULT_CASES); do \
	    for period in $(SHIFT_PERIODS); do \
	        grep -q ": FAIL MISMATCH" $$out/$${name}_$$period.result 2>/dev/null || missed="$$missed $$name@$$period"; \
	    done; \
	done; \
	if [ "$$results" -ne $(words $(SHIFT_RUNS)) ]; then \
	    echo "test-shift-change: FAIL $$results results for $(words $(SHIFT_RUNS)) runs"; exit 1; \
	elif [ "$$broken" -ne 0 ]; then \
	    grep -h -v -e ": pass," -e ": FAIL MISMATCH" $$out/*.result; \
	    echo "test-shift-change: FAIL $$broken runs on release 5.0 ended without the words judged"; exit 1; \
	elif [ -n "$$missed" ] || [ "$$status" -eq 0 ]; then \
	    echo "test-shift-change: FAIL no mismatch on release 5.0 in$${missed:- the summary}"; exit 1; \
	fi; \
	cat $$out/*.result | sed 's/^shift_change: /    /; s/, [0-9.]* s, [^ ]*$$//'; \
	for name in $(SHIFT_FAULT_CASES); do \
	    grep -h -m 3 "^shift_change: sensor" $$out/$${name}_$(firstword $(SHIFT_PERIODS)).check | sed "s/^shift_change: /    $$name: /"; \
	done; \
	echo "test-shift-change: pass, release 5.0 ($(SHIFT_RELEASE)) fails on its words in $(words $(SHIFT_FAULT_CASES)) cases at $(SHIFT_PERIODS) ns"

endif
