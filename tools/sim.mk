# GATE-LEVEL AND FOUR-STATE CHECKS
# The kit's cell and SRAM models run without their specify blocks, and the
# SRAM models take their functional branch.
SIM_THREADS := 4
SIM_CHECK_OPTIONS = --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -nospecify -DFUNCTIONAL

# $(call sim_check,FILE_LIST,TOP,SEED,PLUSARGS)
sim_check = $(SIM) $(SIM_CHECK_OPTIONS) --seed $(3) -f $(1) --top $(2) $(4)

# $(call sim_random_start,FILE_LIST,TOP,SEED,MODULE,PLUSARGS)
# Every instance of MODULE starts from two-state values drawn from SEED, and
# its assertions stay on.
sim_random_start = $(SIM) $(SIM_CHECK_OPTIONS) --seed $(3) --two-state=random:$(3) --two-state-module $(4) -f $(1) --top $(2) $(5)
