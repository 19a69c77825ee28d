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
