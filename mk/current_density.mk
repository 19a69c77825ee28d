# CURRENT DENSITY
# Sign-off's drop analysis writes the current of every segment and via of
# the supply nets, at the typical corner and the 150 MHz grade's workload,
# and does not judge it. The check holds each one to the technology LEF's
# limits on the DEF that sign-off analysed.
.PHONY: current-density test-current-density

CURRENT_DIR = $(SIGNOFF_OUT)/demod150/ir
CURRENT_NETS = $(call setting,power_net) $(call setting,ground_net)
CURRENT_REPORT = $(BUILD)/final/current_density.txt
CURRENT_DENSITY = $(PYTHON) scripts/current_density.py --def $(FINAL_DEF) --tech-lef $(call setting,tech_lef) \
    --cell-lef $(call setting,cell_lef) --sram-lef $(call setting,sram_lefs)

# Neither the layout nor sign-off is rerun from here, so their outputs must
# already be in place.
define current_inputs
	@for file in $(FINAL_DEF) $(foreach net,$(CURRENT_NETS),$(CURRENT_DIR)/$(net).current.csv); do \
	    test -s $$file || { echo "FAIL: current_density: no $$file, run the layout and sign-off first"; exit 1; }; \
	done
endef

current-density:
	$(current_inputs)
	@mkdir -p $(dir $(CURRENT_REPORT))
	$(CURRENT_DENSITY) --current $(foreach net,$(CURRENT_NETS),$(net)=$(CURRENT_DIR)/$(net).current.csv) \
	    --report $(CURRENT_REPORT)

# The check must pass on sign-off's own currents and fail on copies with a
# wire and a via over their limits, an SRAM's supply pins over the cuts that
# feed them, a segment and a via row moved off the nets' metal, a line that
# cannot be parsed, a missing file, a file with only its header and a
# technology LEF without Metal1's limit.
test-current-density:
	$(current_inputs)
	CURRENT_DENSITY="$(CURRENT_DENSITY)" CURRENT_DIR=$(CURRENT_DIR) FINAL_DEF=$(FINAL_DEF) \
	    TECH_LEF=$(call setting,tech_lef) SRAM_LEFS="$(call setting,sram_lefs)" \
	    FAULT_DIR=$(BUILD)/current_density_faults \
	    tests/cases/current_density/run.sh
