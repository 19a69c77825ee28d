# METAL FILL ESTIMATE
# Sign-off times the layout without its metal fill. The estimate adds the
# fill list of the GDS, and a TopMetal1 fill as the chip will draw it, to a
# copy of the final database, extracts and times both grades and the
# workload's power without and with it, and adds the change to sign-off's
# figures. It reads what the final stage and sign-off wrote and builds
# nothing, so it fails where any of them is missing.
.PHONY: fill-estimate test-fill-estimate

FILL_LIST ?= $(BUILD)/final/$(DESIGN).fill.txt
FILL_ESTIMATE_DIR ?= $(BUILD)/fill_estimate
FILL_ESTIMATE_REPORT ?= $(BUILD)/final/fill_estimate.txt
FILL_ESTIMATE_THREADS := 4
FILL_POWER_GRADE := demod150
FILL_RULE_VALUES := $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json

FILL_ESTIMATE = $(LAYOUT_PYTHON) scripts/fill_estimate.py --build $(BUILD) --signoff $(SIGNOFF_OUT) \
    $(foreach grade,$(GRADES),--grade $(grade)=$(GRADE_PERIOD_$(grade))) \
    --power-grade $(FILL_POWER_GRADE) --limits signoff/$(FILL_POWER_GRADE).limits.toml \
    --rule-values $(FILL_RULE_VALUES) --sdc $(SDC) --threads $(FILL_ESTIMATE_THREADS)

fill-estimate:
	@$(FILL_ESTIMATE) --pnr "$(PNR)" --fill $(FILL_LIST) --out $(FILL_ESTIMATE_DIR) --report $(FILL_ESTIMATE_REPORT)

# PLANTED FAULTS
# The estimate must pass on the fill list and fail on copies with an
# unreadable line, with a sign-off report missing, and with a plate over
# the logic on Metal2 to Metal4 that no margin survives. It must also fail
# without the activity file, with one whose pins name nothing, and on a box
# that shorts a wire, and a fill net with no boxes must leave the final
# stage's parasitics exactly as they were.
test-fill-estimate:
	BUILD=$(BUILD) FILL_LIST=$(FILL_LIST) SIGNOFF_OUT=$(SIGNOFF_OUT) PNR="$(PNR)" LAYOUT_PYTHON=$(LAYOUT_PYTHON) \
	    FILL_ESTIMATE="$(FILL_ESTIMATE)" FILL_THREADS=$(FILL_ESTIMATE_THREADS) SDC=$(SDC) \
	    FAULT_DIR=$(BUILD)/fill_estimate_faults tests/cases/fill_estimate/run.sh
