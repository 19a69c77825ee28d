.PHONY: workload

# WORKLOAD OF THE PORTS
# The ports of the RTL over the first 2,048 clk cycles of the testbench's
# workload test at 150 MHz: its reset, configuration, clear and first
# samples. The layout's placement and repair stages read it (Makefile,
# Workload of the ports).
WORKLOAD_CYCLES := 2048
WORKLOAD_NS := $(shell awk 'BEGIN { printf "%.1f", $(WORKLOAD_CYCLES) * $(GRADE_PERIOD_demod150) }')

workload: $(WORKLOAD_VCD)

$(WORKLOAD_VCD): $(call hashes,$(RTL_FILES) $(BENCH_FILES) tb/workload_ports.sv $(DESIGN_JSON) tools/sim.mk)
	$(call file_list,workload,$(WORKLOAD_DIR)/files.f,$(CELL_MODELS) $(SRAM_MODELS) $(RTL_FILES) $(BENCH_FILES) tb/workload_ports.sv)
	@rm -f $@
	$(call sim_check,$(WORKLOAD_DIR)/files.f,$(BENCH_TOP) --top workload_ports,1,+test=workload +period_ns=$(GRADE_PERIOD_demod150) +ports_vcd=$@ +ports_ns=$(WORKLOAD_NS)) \
	    > $(WORKLOAD_DIR)/sim.log 2>&1 || { tail -20 $(WORKLOAD_DIR)/sim.log; exit 1; }
	@grep -q "^workload_ports: $(WORKLOAD_NS) ns of the ports dumped" $(WORKLOAD_DIR)/sim.log && test -s $@ \
	    || { echo "workload: FAIL the dump did not end at $(WORKLOAD_NS) ns, see $(WORKLOAD_DIR)/sim.log"; exit 1; }
