# POWER WITH GLITCHES COUNTED
# Sign-off's power check takes its activity from a run without cell
# delays. This measurement runs the final netlist on the same workload and
# period twice, once annotated from the timer's SDF of the typical corner
# on sign-off's typical parasitics and once without delays, reads each
# run's dump of every pin into one power engine with the same corner and
# parasitics, and takes the difference as the glitch power. The judged
# figure is sign-off's power, plus the glitch power, plus the fill
# estimate's change in power, against the grade's limit. It reads what the
# final stage, sign-off and the fill estimate wrote and builds nothing, so
# it fails where any of them is missing. It runs in make signoff, not in CI.
.PHONY: timed-power timed-power-runs test-timed-power

TIMED_GRADE := demod150
TIMED_PERIOD := $(GRADE_PERIOD_$(TIMED_GRADE))
TIMED_DIR ?= $(BUILD)/timed_power
TIMED_REPORT ?= $(BUILD)/final/timed_power.txt
TIMED_SIGNOFF ?= $(SIGNOFF_OUT)/$(TIMED_GRADE)
TIMED_SPEF ?= $(TIMED_SIGNOFF)/parasitics/typ_1p20V_25C.spef
TIMED_FILL ?= $(BUILD)/final/fill_estimate.txt
TIMED_MACRO := u_mem_comb.u_macro
TIMED_SCOPE := $(BENCH_TOP).dut
TIMED_SEED := 1
TIMED_SECONDS := 3600
TIMED_THREADS := 4
TIMED_PLUSARGS = +test=workload +period_ns=$(TIMED_PERIOD)

# As information: the slower grade's figure, and the grade's power over the
# span in which samples stream (make stream-window's configuration).
TIMED_INFO_GRADE := demod
TIMED_INFO_PERIOD := $(GRADE_PERIOD_$(TIMED_INFO_GRADE))
TIMED_INFO_PLUSARGS = +test=workload +period_ns=$(TIMED_INFO_PERIOD)
TIMED_STREAM = signoff/$(TIMED_GRADE)-stream.toml
TIMED_WINDOW_PS = $(shell sed -n 's/^from_ns = \([0-9.]*\)$$/\1/p;s/^to_ns = \([0-9.]*\)$$/\1/p' $(TIMED_STREAM) \
    | awk '{ printf "%s%d", (NR > 1 ? "," : ""), $$1 * 1000 }')
TIMED_RUN = TIMED_DIR=$(TIMED_DIR) TIMED_PERIOD=$(TIMED_PERIOD) TIMED_SPEF=$(TIMED_SPEF) TIMED_MACRO=$(TIMED_MACRO) \
    TIMED_SCOPE=$(TIMED_SCOPE) TIMED_SECONDS=$(TIMED_SECONDS) TIMED_THREADS=$(TIMED_THREADS) \
    TIMED_SDF_OPTIONS="$(TIMED_SDF_OPTIONS)" FLOW_BUILD_DIR=$(BUILD) FLOW_THREADS=$(TIMED_THREADS) PNR="$(PNR)" PYTHON=$(PYTHON) \
    SIM_SUMMARY="$(SIM_SUMMARY)" BENCH_TOP=$(BENCH_TOP) \
    SIM_TIMED_RUN="$(call sim_block_timed,$(TIMED_DIR)/files.f,$(BENCH_TOP),$(TIMED_SEED),$(TIMED_SCOPE),$(TIMED_DIR)/$(DESIGN).typ.sdf,$(TIMED_DIR)/timed.vcd,$(TIMED_DIR)/timed.violations.tsv) $(TIMED_PLUSARGS)" \
    SIM_ZERO_RUN="$(call sim_block_zero,$(TIMED_DIR)/files.f,$(BENCH_TOP),$(TIMED_SEED),$(TIMED_DIR)/zero.vcd) $(TIMED_PLUSARGS)" \
    SIM_TIMED133_RUN="$(call sim_block_timed,$(TIMED_DIR)/files.f,$(BENCH_TOP),$(TIMED_SEED),$(TIMED_SCOPE),$(TIMED_DIR)/$(DESIGN).typ.sdf,$(TIMED_DIR)/timed133.vcd,$(TIMED_DIR)/timed133.violations.tsv) $(TIMED_INFO_PLUSARGS)" \
    SIM_ZERO133_RUN="$(call sim_block_zero,$(TIMED_DIR)/files.f,$(BENCH_TOP),$(TIMED_SEED),$(TIMED_DIR)/zero133.vcd) $(TIMED_INFO_PLUSARGS)" \
    TIMED_WINDOW_PS="$(TIMED_WINDOW_PS)" TIMED_INFO_PERIOD=$(TIMED_INFO_PERIOD)

TIMED_JUDGE = $(PYTHON) scripts/timed_power.py --dir $(TIMED_DIR) --design $(DESIGN) --bench $(BENCH_TOP) \
    --scope $(TIMED_SCOPE) --signoff $(TIMED_SIGNOFF)/report.json --signoff-instances $(TIMED_SIGNOFF)/power/instances.tsv \
    --fill-estimate $(TIMED_FILL) --grade $(TIMED_GRADE) --limits signoff/$(TIMED_GRADE).limits.toml \
    --info-signoff $(SIGNOFF_OUT)/$(TIMED_INFO_GRADE)/report.json --info-period $(TIMED_INFO_PERIOD) --period $(TIMED_PERIOD) \
    --window $(TIMED_WINDOW_PS) \
    --pending signoff/pending

# The runs first, then the judgement, so that make signoff can run the
# planted faults on the runs before a figure over the limit stops it.
timed-power-runs:
	$(call file_list,timed_power,$(TIMED_DIR)/models.txt,$(CELL_MODELS) $(SRAM_MODELS))
	$(call file_list,timed_power,$(TIMED_DIR)/bench.txt,$(BENCH_FILES))
	$(TIMED_RUN) scripts/timed_power.sh

timed-power: $(if $(filter timed-power-runs,$(MAKECMDGOALS)),,timed-power-runs)
	$(TIMED_JUDGE) --out $(TIMED_REPORT)

# PLANTED FAULTS
# The measurement must fail on an SDF applied at the wrong scope, on the
# activity of another netlist, on a timed run whose netlist no longer
# matches the model, on a register clock or a macro's read data that the
# run does not show at the timer's delay, on a timing-check violation
# outside a synchronizer, on an unreadable report line and on a figure over
# the limit, and report an open figure only with a pending row that lists a
# figure the judged one does not exceed. It reads the
# files of timed-power and runs the simulator only where the fault needs it.
TIMED_FAULTS = $(TIMED_DIR)/faults
test-timed-power:
	@test -s $(TIMED_DIR)/$(DESIGN).v || { echo "test-timed-power: FAIL no netlist in $(TIMED_DIR); run make timed-power first"; exit 1; }
	@rm -rf $(TIMED_FAULTS)
	$(call file_list,timed_power,$(TIMED_FAULTS)/other.f,$(CELL_MODELS) $(SRAM_MODELS) $(SYNTH_NETLIST) $(BENCH_FILES))
	$(PYTHON) tests/cases/timed_power/mismatch.py $(TIMED_DIR)/$(DESIGN).v 'm_axis_tdata[0]' $(TIMED_FAULTS)/mismatch.v
	$(call file_list,timed_power,$(TIMED_FAULTS)/mismatch.f,$(CELL_MODELS) $(SRAM_MODELS) $(TIMED_FAULTS)/mismatch.v $(BENCH_FILES))
	$(TIMED_RUN) FAULT_DIR=$(TIMED_FAULTS) TIMED_JUDGE="$(TIMED_JUDGE)" OTHER_NETLIST=$(SYNTH_NETLIST) \
	    SIM_FAULT_SCOPE_RUN="$(call sim_block_timed_short,$(TIMED_DIR)/files.f,$(BENCH_TOP),$(TIMED_SEED),$(BENCH_TOP),$(TIMED_DIR)/$(DESIGN).typ.sdf,$(TIMED_FAULTS)/scope.violations.tsv) $(TIMED_PLUSARGS)" \
	    SIM_FAULT_OTHER_RUN="$(call sim_block_zero_short,$(TIMED_FAULTS)/other.f,$(BENCH_TOP),$(TIMED_SEED),$(TIMED_FAULTS)/other.vcd) $(TIMED_PLUSARGS)" \
	    SIM_FAULT_MISMATCH_RUN="$(call sim_block_timed,$(TIMED_FAULTS)/mismatch.f,$(BENCH_TOP),$(TIMED_SEED),$(TIMED_SCOPE),$(TIMED_DIR)/$(DESIGN).typ.sdf,,$(TIMED_FAULTS)/mismatch.violations.tsv) $(TIMED_PLUSARGS)" \
	    tests/cases/timed_power/run.sh
