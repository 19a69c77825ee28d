# MEMORY SELF-TEST ON THE TESTBENCH'S SRAM MODELS
# The testbench's production self-test, alone, on the RTL with the models of
# tb/ in place of the kit's, so that a fault planted in a model shows in the
# result registers. A failing run names the first fail that MBIST_FIRST
# gives.
.PHONY: mbist-test sram-models

MBIST_DIR ?= $(CHECKS)/mbist_test
MBIST_MODELS := tb/sram_2p_model.sv tb/sram_1p_model.sv
MBIST_PLUSARGS := +test=mbist +period_ns=$(GRADE_PERIOD_demod150)

mbist-test: sram-models
	$(call file_list,mbist_test,$(MBIST_DIR)/files.f,$(CELL_MODELS) $(MBIST_MODELS) $(RTL_FILES) $(BENCH_FILES))
	@log=$(MBIST_DIR)/sim.log; \
	timeout $(CHECK_SECONDS) $(call sim_check,$(MBIST_DIR)/files.f,$(BENCH_TOP),$(CHECK_SEED)) $(MBIST_PLUSARGS) > $$log 2>&1; \
	status=$$?; \
	first=$$(sed -n 's/^demod_tb: MBIST \(first fail in .*\)$$/\1/p' $$log | head -1); \
	if [ -n "$$first" ]; then echo "mbist_test: FAIL $$first"; exit 1; \
	elif [ "$$status" -eq 124 ]; then echo "mbist_test: FAIL stopped after $(CHECK_SECONDS) s, see $$log"; exit 1; \
	elif grep -q "BENCH FAIL" $$log; then echo "mbist_test: FAIL $$(grep -m 1 'BENCH FAIL' $$log)"; exit 1; \
	elif [ "$$status" -ne 0 ]; then echo "mbist_test: FAIL simulator exit status $$status, see $$log"; exit 1; \
	elif ! grep -q "^BENCH PASS" $$log; then echo "mbist_test: FAIL no BENCH PASS in $$log"; exit 1; \
	fi; \
	result=$$(sed -n 's/^demod_tb: self-test of the eight memories ends with \(MBIST_STATUS 0x[0-9a-f]*\).*/\1/p' $$log); \
	test -n "$$result" || { echo "mbist_test: FAIL no result line in $$log"; exit 1; }; \
	echo "mbist_test: pass, $$result"

# SRAM MODELS
# The models' own test against the datasheet's operation tables: data one
# edge after the read, bit masks, write-through, and BIST_EN taking the BIST
# inputs with the functional ones ignored.
SRAM_MODELS_DIR ?= $(CHECKS)/sram_models

sram-models:
	$(call file_list,sram_models,$(SRAM_MODELS_DIR)/files.f,$(MBIST_MODELS) tb/sram_models_tb.sv)
	@log=$(SRAM_MODELS_DIR)/sim.log; \
	timeout $(CHECK_SECONDS) $(call sim_check,$(SRAM_MODELS_DIR)/files.f,sram_models_tb,$(CHECK_SEED)) > $$log 2>&1; \
	status=$$?; \
	verdict=$$(sed -n 's/^sram_models_tb: PASS, //p' $$log); \
	if [ "$$status" -ne 0 ] || [ -z "$$verdict" ]; then \
	    echo "sram_models: FAIL $$(grep -m 1 '^sram_models_tb: FAIL' $$log || echo "no verdict, simulator exit status $$status"), see $$log"; \
	    exit 1; \
	fi; \
	echo "sram_models: pass, $$verdict"
