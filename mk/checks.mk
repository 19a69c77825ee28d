include tools/sim.mk

# SIMULATION CHECKS
# Neither check builds its netlist. Each fails when a file is missing, so
# it runs after the stage that writes the netlist.
.PHONY: scan-shift xcheck xcheck-rtl xcheck-netlist test-scan-shift test-xcheck

CHECKS := build/checks
CHECK_SECONDS := 120
CHECK_SEED ?= 1

PDK_ROOT ?= /opt/pdk
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['macros']))")
CELL_MODELS = $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS = $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(patsubst %,$(KIT_MODELS)/sg13g2_sram/verilog/%.v,$(MACROS))

# $(call file_list,NAME,LIST,FILES)
define file_list
	@for file in $(3); do \
	    test -f $$file || { echo "$(1): FAIL no file $$file"; exit 1; }; \
	done
	@mkdir -p $(dir $(2))
	@printf '%s\n' $(3) > $(2)
endef

# SCAN SHIFT
# Every chain of the routed netlist is flushed in shift mode, with the
# lengths that the stitching stage reported.
SCAN_NETLIST ?= $(BUILD)/final/$(DESIGN).v
SCAN_CHAINS ?= $(BUILD)/scan_stitch/chains.txt
SCAN_DIR ?= $(CHECKS)/scan_shift

scan-shift:
	$(call file_list,scan_shift,$(SCAN_DIR)/files.f,$(CELL_MODELS) $(SRAM_MODELS) $(SCAN_NETLIST) tb/scan_shift_tb.sv)
	@test -f $(SCAN_CHAINS) || { echo "scan_shift: FAIL no chain report $(SCAN_CHAINS)"; exit 1; }
	@echo "scan_shift: $(SCAN_NETLIST) with $(SCAN_CHAINS)"
	@scripts/run_sim_check.sh scan_shift $(SCAN_DIR)/sim.log $(CHECK_SECONDS) \
	    $(call sim_check,$(SCAN_DIR)/files.f,scan_shift_tb,$(CHECK_SEED),+chains=$(SCAN_CHAINS))

# CHAINS OF THE FINAL LAYOUT
# A metal-only change splices spare registers into the chains, so the scan
# shift of its layout takes the chains traced from its final database, as
# SCAN_CHAINS=$(BUILD)/final/chains.txt. On an unchanged layout the traced
# report equals the stitching stage's.
.PHONY: final-chains test-trace-chains

FINAL_CHAINS := $(BUILD)/final/chains.txt

final-chains: $(FINAL_CHAINS)

$(FINAL_CHAINS): $(call stage_db,final) $(call hashes,scripts/trace_chains.tcl)
	@mkdir -p $(BUILD)/logs
	CHAINS_DB=$(call stage_db,final) CHAINS_REPORT=$@ FLOW_THREADS=$(PNR_THREADS) \
	    $(PNR) scripts/trace_chains.tcl > $(BUILD)/logs/trace_chains.log 2>&1 \
	    || { grep -E "FAIL" $(BUILD)/logs/trace_chains.log || tail -20 $(BUILD)/logs/trace_chains.log; exit 1; }
	@grep "^trace_chains:" $(BUILD)/logs/trace_chains.log

# The traced report must equal the stitching stage's on the final database
# and its DEF, gain one flop where a spare register is spliced in, with
# which the spliced netlist shifts, and fail on copies with a link cut, two
# chains joined, an inverter in a link, a flop bypassed, a chain cut from
# its output and a spare off its tie.
test-trace-chains: $(call stage_db,final)
	MAKE="$(MAKE) -f $(firstword $(MAKEFILE_LIST))" BUILD=$(BUILD) PNR="$(PNR)" FLOW_THREADS=$(PNR_THREADS) \
	    tests/cases/trace_chains/run.sh

# UNKNOWNS AFTER RESET
# The RTL and the synthesized netlist, each from both starts of the
# testbench.
XCHECK_RTL ?= $(RTL_FILES)
XCHECK_NETLIST ?= $(SYNTH_NETLIST)
XCHECK_DIR ?= $(CHECKS)/xcheck
XCHECK_STARTS := low unknown

xcheck: xcheck-rtl xcheck-netlist

# $(call run_xcheck,NAME,DESIGN_FILES)
define run_xcheck
	$(call file_list,xcheck,$(XCHECK_DIR)/$(1).f,$(CELL_MODELS) $(SRAM_MODELS) $(2) tb/xcheck_tb.sv)
	@failed=0; \
	for start in $(XCHECK_STARTS); do \
	    echo "xcheck: $(1), $$start start"; \
	    scripts/run_sim_check.sh xcheck $(XCHECK_DIR)/$(1)_$$start.log $(CHECK_SECONDS) \
	        $(call sim_check,$(XCHECK_DIR)/$(1).f,xcheck_tb,$(CHECK_SEED),+start=$$start) || failed=1; \
	done; \
	exit $$failed
endef

xcheck-rtl:
	$(call run_xcheck,rtl,$(XCHECK_RTL))

xcheck-netlist:
	$(call run_xcheck,netlist,$(XCHECK_NETLIST))

# PLANTED FAULTS
# Each test runs the check once on the real inputs, which must pass, and
# then on copies with one fault each, which must fail.
test-scan-shift:
	MAKE="$(MAKE) -f $(firstword $(MAKEFILE_LIST))" PYTHON=$(PYTHON) SCAN_NETLIST=$(SCAN_NETLIST) SCAN_CHAINS=$(SCAN_CHAINS) \
	    FAULT_DIR=$(CHECKS)/scan_shift_faults tests/cases/scan_shift/run.sh

test-xcheck:
	MAKE="$(MAKE) -f $(firstword $(MAKEFILE_LIST))" PYTHON=$(PYTHON) RTL_FILES="$(XCHECK_RTL)" NETLIST=$(XCHECK_NETLIST) \
	    FAULT_DIR=$(CHECKS)/xcheck_faults tests/cases/xcheck/run.sh

# RANDOM START
# The testbench from a random start state of the whole design, with the
# RTL's assertions on. The state holds until the testbench's first reset, so
# an assertion that is not qualified by reset fires on it.
.PHONY: random-start test-random-start

RANDOM_START_DIR ?= $(CHECKS)/random_start
RANDOM_START_RTL ?= $(RTL_FILES)
RANDOM_START_SEEDS := 1 2 3 4 5 6 7 8
RANDOM_START_TEST := six

random-start:
	$(call file_list,random_start,$(RANDOM_START_DIR)/files.f,$(CELL_MODELS) $(SRAM_MODELS) $(RANDOM_START_RTL) tb/demod_tb.sv)
	@failed=0; \
	for seed in $(RANDOM_START_SEEDS); do \
	    log=$(RANDOM_START_DIR)/seed$$seed.log; \
	    timeout $(CHECK_SECONDS) $(call sim_random_start,$(RANDOM_START_DIR)/files.f,demod_tb,$$seed,$(DESIGN),+test=$(RANDOM_START_TEST)) \
	        > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 124 ]; then verdict="FAIL stopped after $(CHECK_SECONDS) s"; \
	    elif [ $$status -ne 0 ]; then verdict="FAIL simulator exit status $$status: $$(grep -m 1 '\.sv:' $$log)"; \
	    elif ! grep -q "^BENCH PASS" $$log || grep -q "BENCH FAIL" $$log; then verdict="FAIL no BENCH PASS"; \
	    else verdict=pass; fi; \
	    echo "random_start: seed $$seed: $$verdict, $$log"; \
	    [ "$$verdict" = pass ] || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "random_start: FAIL $$failed of $(words $(RANDOM_START_SEEDS)) seeds"; exit 1; fi; \
	echo "random_start: PASS $(words $(RANDOM_START_SEEDS)) seeds"

# The check must fail on a copy of the RTL whose assertions are not
# qualified by reset.
test-random-start:
	@rm -rf $(RANDOM_START_DIR)_fault && mkdir -p $(RANDOM_START_DIR)_fault
	@cp -r rtl $(RANDOM_START_DIR)_fault/
	patch -p1 -s -d $(RANDOM_START_DIR)_fault < tests/faults/unqualified_assertions.patch
	@$(MAKE) --no-print-directory random-start RANDOM_START_DIR=$(RANDOM_START_DIR)_fault/out \
	    RANDOM_START_RTL="$(patsubst rtl/%,$(RANDOM_START_DIR)_fault/rtl/%,$(RTL_FILES))" > $(RANDOM_START_DIR)_fault.log 2>&1; \
	    status=$$?; tail -1 $(RANDOM_START_DIR)_fault.log; \
	    if [ $$status -ne 0 ] && grep -q "^random_start: FAIL" $(RANDOM_START_DIR)_fault.log; then \
	        echo "test-random-start: pass, the check fails on assertions that are not qualified by reset"; \
	    else echo "test-random-start: FAIL the check passed assertions that are not qualified by reset"; exit 1; fi

# CORDIC RANGE
# The testbench runs inside a wrapper that watches the CORDIC's input and
# sums through hierarchical names, once for each plusarg set of the design
# description. The testbench itself stays free of them, since it also runs
# on netlists.
.PHONY: cordic-range test-cordic-range

CORDIC_RANGE_DIR ?= $(CHECKS)/cordic_range
CORDIC_RANGE_FAULT_DIR ?= $(CHECKS)/cordic_range_faults
CORDIC_RANGE_JOBS := 4
CORDIC_RANGE_FILES = $(CELL_MODELS) $(SRAM_MODELS) $(RTL_FILES) tb/demod_tb.sv tb/cordic_range_tb.sv
CORDIC_RANGE_PLUSARGS = $(PYTHON) -c "import json; print('\\n'.join(json.load(open('$(DESIGN_JSON)'))['bench']['plusargs']))"
CORDIC_RANGE_RESULTS = $(patsubst %,$(CORDIC_RANGE_DIR)/run%.result,$(shell $(CORDIC_RANGE_PLUSARGS) | awk '{ print NR }'))

# Each run takes one thread, so four side by side stay within four.
cordic-range:
	$(call file_list,cordic_range,$(CORDIC_RANGE_DIR)/files.f,$(CORDIC_RANGE_FILES))
	@rm -f $(CORDIC_RANGE_DIR)/run*.log $(CORDIC_RANGE_DIR)/run*.result
	@$(CORDIC_RANGE_PLUSARGS) > $(CORDIC_RANGE_DIR)/runs.txt || { echo "cordic_range: FAIL no plusargs in $(DESIGN_JSON)"; exit 1; }
	@test -s $(CORDIC_RANGE_DIR)/runs.txt || { echo "cordic_range: FAIL no plusargs in $(DESIGN_JSON)"; exit 1; }
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(CORDIC_RANGE_JOBS) SIM_THREADS=1 \
	    CORDIC_RANGE_DIR=$(CORDIC_RANGE_DIR) cordic-range-runs || exit 1; \
	runs=$$(wc -l < $(CORDIC_RANGE_DIR)/runs.txt); \
	passed=$$(cat $(CORDIC_RANGE_DIR)/run*.result | grep -c ": pass,"); \
	echo "cordic_range: $$passed of $$runs runs passed in $$(( $$(date +%s) - start )) s"; \
	test "$$passed" -eq "$$runs"

.PHONY: cordic-range-runs
cordic-range-runs: $(CORDIC_RANGE_RESULTS)

# A run passes on its bench verdict, with no range message and with at least
# one vector and one stage load judged. A run that judged nothing would pass
# whatever the CORDIC did.
$(CORDIC_RANGE_DIR)/run%.result: FORCE
	@plusargs=$$(sed -n '$*p' $(CORDIC_RANGE_DIR)/runs.txt); \
	log=$(CORDIC_RANGE_DIR)/run$*.log; \
	start=$$EPOCHREALTIME; \
	timeout $(CHECK_SECONDS) $(call sim_check,$(CORDIC_RANGE_DIR)/files.f,cordic_range_tb,$(CHECK_SEED)) $$plusargs > $$log 2>&1; \
	status=$$?; \
	seconds=$$(awk -v start=$$start -v end=$$EPOCHREALTIME 'BEGIN { printf "%.1f", end - start }'); \
	judged=$$(sed -n 's/^cordic_range_tb: \([0-9]*\) vectors and \([0-9]*\) stage loads judged$$/\1 \2/p' $$log); \
	if [ "$$status" -eq 124 ]; then verdict="FAIL stopped after $(CHECK_SECONDS) s"; \
	elif grep -q "cordic range: " $$log; then verdict="FAIL $$(grep -m 1 'cordic range: ' $$log)"; \
	elif [ "$$status" -ne 0 ]; then verdict="FAIL simulator exit status $$status"; \
	elif ! grep -q "^BENCH PASS" $$log || grep -q "BENCH FAIL" $$log; then verdict="FAIL no BENCH PASS"; \
	elif [ -z "$$judged" ]; then verdict="FAIL no count of judged vectors"; \
	elif [ "$${judged% *}" -eq 0 ] || [ "$${judged#* }" -eq 0 ]; then verdict="FAIL nothing judged"; \
	else verdict=pass; fi; \
	echo "cordic_range: run $* ($$plusargs): $$verdict, $${judged% *} vectors and $${judged#* } stage loads judged, $$seconds s, $$log" | tee $@

# A good run must pass, and each planted fault must end its run with its own
# message.
test-cordic-range:
	$(call file_list,cordic_range,$(CORDIC_RANGE_FAULT_DIR)/files.f,$(CORDIC_RANGE_FILES))
	SIM_RUN="$(call sim_check,$(CORDIC_RANGE_FAULT_DIR)/files.f,cordic_range_tb,$(CHECK_SEED))" CHECK_SECONDS=$(CHECK_SECONDS) \
	    FAULT_DIR=$(CORDIC_RANGE_FAULT_DIR) tests/cases/cordic_range/run.sh

# CLEAR WRITES AGAINST THE SELECT CHAINS
# Every bench run of the 150 MHz design description, inside a wrapper that
# fails on a clear write while any SRAM wrapper's select chain is set, on a
# clear that starts at an image which neither requests nor owes one, and on
# an owed clear that the first image after presetn does not start. Over all
# runs together the wrapper must also see what the check is for: clear
# writes, cycles with a chain set, an owed clear, images taken after the
# select's fall and after the result, and presetn in the drain, in the March
# elements, after the select's fall and with the result in flight.
.PHONY: clear-hold test-clear-hold

CLEAR_HOLD_DIR ?= $(CHECKS)/clear_hold
CLEAR_HOLD_RTL ?= $(RTL_FILES)
CLEAR_HOLD_FAULT := tests/faults/clear_owed_on_select.patch
CLEAR_HOLD_FAULT_DIR := $(CHECKS)/clear_hold_fault

clear-hold:
	$(call file_list,clear_hold,$(CLEAR_HOLD_DIR)/files.f,$(CELL_MODELS) $(SRAM_MODELS) $(CLEAR_HOLD_RTL) tb/demod_tb.sv tb/clear_hold_tb.sv)
	@$(BENCH_MAKE) bench-set BENCH_NAME=clear_hold BENCH_DIR=$(CLEAR_HOLD_DIR) BENCH_TOP=clear_hold_tb \
	    DESIGN_JSON=design150.json PERIOD=$(GRADE_PERIOD_demod150) || exit 1; \
	runs=$$(wc -l < $(CLEAR_HOLD_DIR)/runs.txt); \
	passed=$$(cat $(CLEAR_HOLD_DIR)/run*.result | grep -c ": pass,"); \
	cat $(CLEAR_HOLD_DIR)/run*.log | awk -v runs=$$runs -v passed=$$passed ' \
	    /^clear_hold_tb: [0-9]+ clear writes,/ { n++; writes += $$2; held += $$5; under += $$12; owed += $$17 } \
	    /^clear_hold_tb: images taken / { window += $$4; late += $$10 } \
	    /^clear_hold_tb: presetn / { drain += $$3; march += $$8; tail += $$13; flight += $$18 } \
	    END { \
	        miss = ""; \
	        if (n != runs) miss = miss sprintf(", %d of %d runs without a count", runs - n, runs); \
	        if (writes == 0) miss = miss ", no clear write"; \
	        if (held == 0) miss = miss ", no cycle with a chain set"; \
	        if (owed == 0) miss = miss ", no owed clear"; \
	        if (window == 0) miss = miss ", no image between the select'"'"'s fall and the result"; \
	        if (late == 0) miss = miss ", no image between the result and its clear image"; \
	        if (drain == 0) miss = miss ", no presetn in the drain"; \
	        if (march == 0) miss = miss ", no presetn in the March elements"; \
	        if (tail == 0) miss = miss ", no presetn after the select'"'"'s fall"; \
	        if (flight == 0) miss = miss ", no presetn with the result in flight"; \
	        if (passed != runs) { printf "clear_hold: FAIL %d of %d runs%s\n", runs - passed, runs, miss; exit 1 } \
	        if (miss != "") { printf "clear_hold: FAIL%s\n", substr(miss, 2); exit 1 } \
	        printf "clear_hold: pass, %d runs: %d clear writes, %d cycles with a chain set, %d writes under one, %d owed clears, images %d after the select'"'"'s fall and %d after the result, presetn %d in the drain, %d in the March elements, %d after the fall, %d with the result in flight\n", \
	            runs, writes, held, under, owed, window, late, drain, march, tail, flight }'

# The check must fail on a copy of the RTL whose owed clear waits for the
# select's fall alone, the hazard that the busy gate is there to remove.
test-clear-hold:
	@rm -rf $(CLEAR_HOLD_FAULT_DIR) && mkdir -p $(CLEAR_HOLD_FAULT_DIR)
	@cp -r rtl $(CLEAR_HOLD_FAULT_DIR)/
	patch -p1 -s --no-backup-if-mismatch -d $(CLEAR_HOLD_FAULT_DIR) < $(CLEAR_HOLD_FAULT)
	@$(MAKE) --no-print-directory clear-hold CLEAR_HOLD_DIR=$(CLEAR_HOLD_FAULT_DIR)/out \
	    CLEAR_HOLD_RTL="$(patsubst rtl/%,$(CLEAR_HOLD_FAULT_DIR)/rtl/%,$(RTL_FILES))" > $(CLEAR_HOLD_FAULT_DIR).log 2>&1; \
	    status=$$?; tail -1 $(CLEAR_HOLD_FAULT_DIR).log; \
	    caught=$$(grep -l "^BENCH FAIL: clear write to entry" $(CLEAR_HOLD_FAULT_DIR)/out/run*.log 2>/dev/null | wc -l); \
	    if [ $$status -ne 0 ] && [ $$caught -gt 0 ]; then \
	        echo "test-clear-hold: pass, $$caught runs fail on a clear write under a set select chain"; \
	    else echo "test-clear-hold: FAIL the check passed a clear that starts while the select chains hold the memories"; exit 1; fi

# HAND-OFF VIEWS
# The pin order against the abstract, the layout and release 3.1's edges
# and order, the timing summary of a finished sign-off run, and the count of
# the SRAM inputs that test cannot reach. None of them builds its inputs.
.PHONY: check-pins test-check-pins timing-summary test-timing-summary macro-inputs

VIEWS_CHECKS ?= build/views_checks
PIN_FILE ?= $(BUILD)/views/$(DESIGN).pins
PIN_LEF ?= $(BUILD)/views/$(DESIGN).lef
PIN_DEF ?= $(BUILD)/final/$(DESIGN).def
PIN_KEPT_ORDER = $(call setting,pin_order_file)

check-pins:
	$(PYTHON) scripts/check_pins.py --pins $(PIN_FILE) --lef $(PIN_LEF) --def $(PIN_DEF) --kept-order $(PIN_KEPT_ORDER)

test-check-pins:
	PYTHON=$(PYTHON) PIN_FILE=$(PIN_FILE) PIN_LEF=$(PIN_LEF) PIN_DEF=$(PIN_DEF) PIN_KEPT_ORDER=$(PIN_KEPT_ORDER) \
	    FAULT_DIR=$(VIEWS_CHECKS)/check_pins tests/cases/check_pins/run.sh

# TIMING SUMMARY
# Run after sign-off with RUN naming the run, for example RUN=008. The
# commit gets -dirty when tracked files differ from it.
SIGNOFF_DIR ?= $(SIGNOFF_OUT)/$(DESIGN)
FLOW_SUMMARY ?= $(BUILD)/final/summary.txt
TIMING_SUMMARY ?= $(BUILD)/views/$(DESIGN).timing.txt
COMMIT ?= $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain --untracked-files=no),-dirty)
RUN ?=

timing-summary:
	@test -n "$(RUN)" || { echo "timing_summary: FAIL no RUN given"; exit 1; }
	$(PYTHON) scripts/timing_summary.py --signoff $(SIGNOFF_DIR) --run $(RUN) --commit $(COMMIT) \
	    --flow-summary $(FLOW_SUMMARY) --out $(TIMING_SUMMARY)

test-timing-summary:
	PYTHON=$(PYTHON) SIGNOFF_DIR=$(SIGNOFF_DIR) FLOW_SUMMARY=$(FLOW_SUMMARY) \
	    FAULT_DIR=$(VIEWS_CHECKS)/timing_summary tests/cases/timing_summary/run.sh

# SRAM INPUTS
MACRO_DEF ?= $(BUILD)/final/$(DESIGN).def

macro-inputs:
	$(PYTHON) scripts/macro_inputs.py --def $(MACRO_DEF) --lef $(call setting,cell_lef) $(call setting,sram_lefs)

# UNIT SIZES
# The CORDIC at 16 and 18 iterations, one normalizer slice and the
# normalizer's shared control, each synthesized alone, give the cells per iteration and per slice that the
# specification's size estimate compares with its plan.
.PHONY: unit-size

UNIT_DIR ?= build/unit_size
UNIT_JOBS := cordic16:demod_cordic:ITERATIONS=16 cordic18:demod_cordic:ITERATIONS=18 slice:demod_norm_slice: control:demod_norm_control:CTX_W=2

unit-size:
	@mkdir -p $(UNIT_DIR)
	@for job in $(UNIT_JOBS); do \
	    IFS=: read name top parameter <<< "$$job"; \
	    $(UNIT_SYNTH) $$top $$parameter > $(UNIT_DIR)/$$name.log 2>&1 || { tail -20 $(UNIT_DIR)/$$name.log; exit 1; }; \
	    summary=$$($(UNIT_SUMMARY) $(UNIT_DIR)/$$name.log); \
	    test -n "$$summary" || { echo "unit_size: FAIL no cell count for $$name"; exit 1; }; \
	    echo "unit_size: $$name ($$top $$parameter): $$summary"; \
	done

# STREAM WINDOW
# The workload run of the testbench at each grade's period gives the span in
# which samples stream, and the power check of configuration GRADE-stream
# takes only that window, as information beside the whole run's figure.
.PHONY: stream-window

STREAM_DIR ?= $(CHECKS)/stream_window
STREAM_GRADES := demod150:6.667 demod:7.5

stream-window:
	$(call file_list,stream_window,$(STREAM_DIR)/files.f,$(CELL_MODELS) $(SRAM_MODELS) $(RTL_FILES) tb/demod_tb.sv tb/stream_window_tb.sv)
	@for job in $(STREAM_GRADES); do \
	    grade=$${job%%:*}; period=$${job#*:}; log=$(STREAM_DIR)/$$grade.log; config=signoff/$$grade-stream.toml; \
	    timeout $(CHECK_SECONDS) $(call sim_check,$(STREAM_DIR)/files.f,stream_window_tb,$(CHECK_SEED)) +test=workload +period_ns=$$period \
	        > $$log 2>&1 || { echo "stream_window: FAIL simulator exit status $$? at $$period ns, see $$log"; exit 1; }; \
	    grep -q "^BENCH PASS" $$log || { echo "stream_window: FAIL no BENCH PASS in $$log"; exit 1; }; \
	    window=$$(sed -n 's/^stream_window_tb: \([0-9]*\) samples accepted from \([0-9.]*\) ns to \([0-9.]*\) ns$$/\1 \2 \3/p' $$log); \
	    test -n "$$window" || { echo "stream_window: FAIL no window in $$log"; exit 1; }; \
	    set -- $$window; \
	    { echo "# Generated by make stream-window from the testbench's workload run at"; \
	      echo "# $$period ns: the $$1 accepted samples stream from $$2 ns to $$3 ns. The"; \
	      echo "# power check then takes only that window, as information. Do not edit."; \
	      echo "include = [\"signoff/$$grade.toml\"]"; \
	      echo "name = \"$$grade-stream\""; \
	      echo; \
	      echo '[power]'; \
	      echo "from_ns = $$2"; \
	      echo "to_ns = $$3"; } > $$config; \
	    echo "stream_window: $$grade at $$period ns: $$1 samples from $$2 ns to $$3 ns, written to $$config"; \
	done

# SELF-TEST WINDOW
# The power while the memory self-test runs, for the chip's test power
# budget. The bench run that holds the self-test test named mbist is run
# again with a probe of the select, and the power check of configuration
# demod150-mbist takes only the select's window of that run, as information.
.PHONY: mbist-window

MBIST_WINDOW_DIR ?= $(CHECKS)/mbist_window
MBIST_WINDOW_RUN = $(shell $(PYTHON) -c "import json; print(next(p for p in json.load(open('design150.json'))['bench']['plusargs'] if 'mbist' in p.split()[0].split('=')[1].split(',')))")

mbist-window:
	$(call file_list,mbist_window,$(MBIST_WINDOW_DIR)/files.f,$(CELL_MODELS) $(SRAM_MODELS) $(RTL_FILES) tb/demod_tb.sv tb/mbist_window_tb.sv)
	@run="$(MBIST_WINDOW_RUN)"; log=$(MBIST_WINDOW_DIR)/demod150.log; config=signoff/demod150-mbist.toml; \
	test -n "$$run" || { echo "mbist_window: FAIL no bench run holds the test mbist"; exit 1; }; \
	timeout $(CHECK_SECONDS) $(call sim_check,$(MBIST_WINDOW_DIR)/files.f,mbist_window_tb,$(CHECK_SEED)) $$run +period_ns=6.667 \
	    > $$log 2>&1 || { echo "mbist_window: FAIL simulator exit status $$? at 6.667 ns, see $$log"; exit 1; }; \
	grep -q "^BENCH PASS" $$log || { echo "mbist_window: FAIL no BENCH PASS in $$log"; exit 1; }; \
	window=$$(sed -n 's/^mbist_window_tb: select from \([0-9.]*\) ns to \([0-9.]*\) ns$$/\1 \2/p' $$log); \
	test -n "$$window" || { echo "mbist_window: FAIL no window in $$log"; exit 1; }; \
	set -- $$window; \
	name=$$(echo "$$run" | sed 's/^+//'); \
	{ echo "# Generated by make mbist-window from the testbench's run $$run at"; \
	  echo "# 6.667 ns: the memory self-test's select is high from $$1 ns to $$2 ns. The"; \
	  echo "# power check then takes that run and window, as information. Do not edit."; \
	  echo "include = [\"signoff/demod150.toml\"]"; \
	  echo "name = \"demod150-mbist\""; \
	  echo; \
	  echo '[power]'; \
	  echo "workload = \"$$name\""; \
	  echo "from_ns = $$1"; \
	  echo "to_ns = $$2"; } > $$config; \
	echo "mbist_window: select from $$1 ns to $$2 ns in $$run, written to $$config"
