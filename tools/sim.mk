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

# TIMED AND ZERO-DELAY RUNS
# The kit's cell models with their specify blocks, either annotated from an
# SDF file at its typical values or with no delays at all. The models' own
# precision of 10 ps would round the annotated delays, so 1 ps holds
# everywhere. A run of one unit gains nothing from more threads, so runs go
# side by side with one each.
SIM_TIMED_THREADS := 1
SIM_TIMED_OPTIONS = --timescale-override 1ns/1ps --threads $(SIM_TIMED_THREADS) --build-threads $(SIM_TIMED_THREADS)

# $(call sim_timed,FILE_LIST,TOP,SEED,INSTANCE,SDF)
sim_timed = $(SIM) $(SIM_TIMED_OPTIONS) --seed $(3) -f $(1) --top $(2) -sdf typ:$(4)=$(5)

# $(call sim_zero_delay,FILE_LIST,TOP,SEED)
sim_zero_delay = $(SIM) $(SIM_TIMED_OPTIONS) -nospecify --seed $(3) -f $(1) --top $(2)

# TIMED AND ZERO-DELAY RUNS OF THE ROUTED BLOCK
# The final netlist with the kit's cell models and the SRAM models'
# functional branch, which holds their specify blocks. The timed run takes
# the SDF at its typical values, the wires from the top's ports included,
# and writes each timing-check violation; both runs dump every pin. Each
# run simulates on one thread and builds on four.
SIM_BLOCK_OPTIONS = --timescale-override 1ns/1ps --threads 1 --build-threads 4 -DFUNCTIONAL

# $(call sim_block_timed,FILE_LIST,TOP,SEED,INSTANCE,SDF,DUMP,VIOLATIONS)
# An empty DUMP runs without one.
sim_block_timed = $(SIM) $(SIM_BLOCK_OPTIONS) --seed $(3) -f $(1) --top $(2) -sdf typ:$(4)=$(5) -sdf_port_wires \
    -tchk_report $(7) $(if $(6),-vcd $(6))

# $(call sim_block_zero,FILE_LIST,TOP,SEED,DUMP)
sim_block_zero = $(SIM) $(SIM_BLOCK_OPTIONS) -nospecify --seed $(3) -f $(1) --top $(2) -vcd $(4)

# $(call sim_block_timed_short,FILE_LIST,TOP,SEED,INSTANCE,SDF,VIOLATIONS)
# The first 2 us of a timed run without a dump, for the planted faults.
sim_block_timed_short = $(SIM) $(SIM_BLOCK_OPTIONS) --seed $(3) -f $(1) --top $(2) -sdf typ:$(4)=$(5) -sdf_port_wires \
    -tchk_report $(6) -timeout 2000000

# $(call sim_block_zero_short,FILE_LIST,TOP,SEED,DUMP)
sim_block_zero_short = $(SIM) $(SIM_BLOCK_OPTIONS) -nospecify --seed $(3) -f $(1) --top $(2) -vcd $(4) -timeout 2000000

# The simulator's own counts of a run, in the words that the measurement reads.
SIM_SUMMARY = $(PYTHON) tools/sim_summary.py
