# TESTBENCH AT OTHER CLOCK PERIODS
# Every plusarg set of the design description at one clk period, once on the
# RTL and once on a copy with a planted fault. The period is passed last, as
# sign-off passes its own. Runs of one set go four side by side with one
# thread each.
ifndef BENCH_MK
BENCH_MK := $(lastword $(MAKEFILE_LIST))

.PHONY: bench-period bench-fault bench-periods bench-set bench-runs

BENCH_PERIODS := 7.5 6.667 7.1 6.666
BENCH_ROOT ?= build/bench_period
BENCH_JOBS := 4
BENCH_FAULT_PATCH := tests/faults/clear_before_image.patch
PERIOD ?=

BENCH_TOP = $(shell $(PYTHON) -c "import json; print(json.load(open('$(DESIGN_JSON)'))['bench']['top'])")
BENCH_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['bench']['files']))")
BENCH_PLUSARGS = $(PYTHON) -c "import json; print('\\n'.join(json.load(open('$(DESIGN_JSON)'))['bench']['plusargs']))"

# The include guard lets the inner calls name this file whether or not the
# first makefile includes it.
BENCH_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f $(BENCH_MK)

# ONE PERIOD ON THE RTL
bench-period:
	@test -n "$(PERIOD)" || { echo "bench_period: FAIL no PERIOD given"; exit 1; }
	$(call file_list,bench_period,$(BENCH_ROOT)/rtl_$(PERIOD)/files.f,$(CELL_MODELS) $(SRAM_MODELS) $(RTL_FILES) $(BENCH_FILES))
	@$(BENCH_MAKE) bench-set BENCH_NAME=bench_period BENCH_DIR=$(BENCH_ROOT)/rtl_$(PERIOD) PERIOD=$(PERIOD) || exit 1; \
	runs=$$(wc -l < $(BENCH_ROOT)/rtl_$(PERIOD)/runs.txt); \
	passed=$$(cat $(BENCH_ROOT)/rtl_$(PERIOD)/run*.result | grep -c ": pass,"); \
	test "$$passed" -eq "$$runs" || { echo "bench_period: FAIL $$(( runs - passed )) of $$runs runs at $(PERIOD) ns"; exit 1; }

# ONE PERIOD WITH THE PLANTED FAULT
# The check passes only when some run ends on the testbench's own BENCH
# FAIL. A run that stops for any other reason (time-out, crash, no verdict)
# makes the check fail, since it says nothing about the fault.
BENCH_FAULT_DIR = $(BENCH_ROOT)/fault_$(PERIOD)

bench-fault:
	@test -n "$(PERIOD)" || { echo "bench_fault: FAIL no PERIOD given"; exit 1; }
	@rm -rf $(BENCH_FAULT_DIR) && mkdir -p $(BENCH_FAULT_DIR) && cp -r rtl $(BENCH_FAULT_DIR)/
	@patch -p1 --no-backup-if-mismatch -s -d $(BENCH_FAULT_DIR) < $(BENCH_FAULT_PATCH) \
	    || { echo "bench_fault: FAIL $(BENCH_FAULT_PATCH) does not apply"; exit 1; }
	$(call file_list,bench_fault,$(BENCH_FAULT_DIR)/files.f,$(CELL_MODELS) $(SRAM_MODELS) $(addprefix $(BENCH_FAULT_DIR)/,$(RTL_FILES)) $(BENCH_FILES))
	@$(BENCH_MAKE) bench-set BENCH_NAME=bench_fault BENCH_DIR=$(BENCH_FAULT_DIR) PERIOD=$(PERIOD) || exit 1; \
	runs=$$(wc -l < $(BENCH_FAULT_DIR)/runs.txt); \
	results=$$(ls $(BENCH_FAULT_DIR)/run*.result 2>/dev/null | wc -l); \
	caught=$$(cat /dev/null $(BENCH_FAULT_DIR)/run*.result 2>/dev/null | grep -c ": FAIL BENCH FAIL"); \
	broken=$$(cat /dev/null $(BENCH_FAULT_DIR)/run*.result 2>/dev/null | grep -v -c -e ": pass," -e ": FAIL BENCH FAIL"); \
	if [ "$$results" -ne "$$runs" ]; then \
	    echo "bench_fault: FAIL $$results results for $$runs runs at $(PERIOD) ns"; exit 1; \
	elif [ "$$broken" -ne 0 ]; then \
	    echo "bench_fault: FAIL $$broken runs ended without a verdict of the testbench at $(PERIOD) ns"; exit 1; \
	elif [ "$$caught" -eq 0 ]; then \
	    echo "bench_fault: FAIL every run passes with $(BENCH_FAULT_PATCH) at $(PERIOD) ns"; exit 1; \
	fi; \
	echo "bench_fault: pass, $$caught runs fail with $(BENCH_FAULT_PATCH) at $(PERIOD) ns:"; \
	grep -h ": FAIL BENCH FAIL" $(BENCH_FAULT_DIR)/run*.result | sed 's/^bench_fault: /    /; s/, [0-9.]* s, [^ ]*$$//'

# ALL PERIODS
bench-periods:
	@failed=; \
	for period in $(BENCH_PERIODS); do \
	    $(BENCH_MAKE) bench-period PERIOD=$$period || failed="$$failed bench-period@$$period"; \
	    $(BENCH_MAKE) bench-fault PERIOD=$$period || failed="$$failed bench-fault@$$period"; \
	done; \
	if [ -n "$$failed" ]; then echo "bench_periods: FAIL$$failed"; exit 1; fi; \
	echo "bench_periods: pass at $(BENCH_PERIODS) ns"

# ONE SET OF RUNS
# Called with BENCH_NAME, BENCH_DIR (holding files.f) and PERIOD. It fails
# only when the set cannot start, and leaves the verdicts to the caller.
BENCH_DIR ?= $(BENCH_ROOT)/rtl_$(PERIOD)
BENCH_RESULTS = $(patsubst %,$(BENCH_DIR)/run%.result,$(shell awk '{ print NR }' $(BENCH_DIR)/runs.txt 2>/dev/null))

bench-set:
	@rm -f $(BENCH_DIR)/run*.log $(BENCH_DIR)/run*.result $(BENCH_DIR)/runs.txt
	@$(BENCH_PLUSARGS) > $(BENCH_DIR)/runs.txt || { echo "$(BENCH_NAME): FAIL no plusargs in $(DESIGN_JSON)"; exit 1; }
	@test -s $(BENCH_DIR)/runs.txt || { echo "$(BENCH_NAME): FAIL no plusargs in $(DESIGN_JSON)"; exit 1; }
	@start=$$(date +%s); \
	$(BENCH_MAKE) -j $(BENCH_JOBS) SIM_THREADS=1 BENCH_NAME=$(BENCH_NAME) BENCH_DIR=$(BENCH_DIR) PERIOD=$(PERIOD) bench-runs \
	    || exit 1; \
	runs=$$(wc -l < $(BENCH_DIR)/runs.txt); \
	passed=$$(cat $(BENCH_DIR)/run*.result | grep -c ": pass,"); \
	echo "$(BENCH_NAME): $$passed of $$runs runs passed at $(PERIOD) ns in $$(( $$(date +%s) - start )) s"

bench-runs: $(BENCH_RESULTS)

# The verdict is the first BENCH FAIL line, else the exit status, else the
# presence of BENCH PASS.
$(BENCH_DIR)/run%.result: FORCE
	@plusargs=$$(sed -n '$*p' $(BENCH_DIR)/runs.txt); \
	log=$(BENCH_DIR)/run$*.log; \
	start=$$EPOCHREALTIME; \
	timeout $(CHECK_SECONDS) $(call sim_check,$(BENCH_DIR)/files.f,$(BENCH_TOP),$(CHECK_SEED)) $$plusargs +period_ns=$(PERIOD) > $$log 2>&1; \
	status=$$?; \
	seconds=$$(awk -v start=$$start -v end=$$EPOCHREALTIME 'BEGIN { printf "%.1f", end - start }'); \
	if [ "$$status" -eq 124 ]; then verdict="FAIL stopped after $(CHECK_SECONDS) s"; \
	elif grep -q "BENCH FAIL" $$log; then verdict="FAIL $$(grep -m 1 'BENCH FAIL' $$log)"; \
	elif [ "$$status" -ne 0 ]; then verdict="FAIL simulator exit status $$status"; \
	elif ! grep -q "^BENCH PASS" $$log; then verdict="FAIL no BENCH PASS"; \
	else verdict=pass; fi; \
	echo "$(BENCH_NAME): run $* ($$plusargs): $$verdict, $$seconds s, $$log" | tee $@

endif
