include = ["signoff/demod.limits.toml", "signoff/demod.feeds.toml", "signoff/demod.common.toml"]
design = "design.json"

# The 133 MHz grade is the 150 MHz layout timed at 7.5 ns.
[[mode]]
name = "func"
sdc = ["constraints/demod.sdc"]
vars = { CORE_PERIOD_NS = "7.5" }

[[mode]]
name = "shift"
sdc = ["constraints/demod.sdc"]
vars = { CORE_PERIOD_NS = "7.5" }

# Capture of full scan: test_mode high and scan_en low on the scan clocks.
[[mode]]
name = "capture"
sdc = ["constraints/demod.sdc"]
vars = { CORE_PERIOD_NS = "7.5" }

# SPARE CELLS
# The spares list for the next metal-only change is written from the final
# database by make spares-list, and the committed copy must match the layout.
[[rebuilt]]
committed = "flow/demod/spares.tsv"
built = "$build/views/demod.spares.tsv"

# METAL DENSITY
# The density summary of the final GDS is written by make density, and the
# committed copy must match the layout.
[[rebuilt]]
committed = "flow/demod/density.txt"
built = "$build/views/demod.density.txt"

# PLANTED FAULTS
# Release 1.0's memory clear after a core reset, which the testbench must
# catch.
[[fault]]
patch = "tests/faults/clear_before_image.patch"
fails = "bench"

# Assertions that fire on the power-up state, which the random-start check
# must catch.
[[fault]]
patch = "tests/faults/unqualified_assertions.patch"
command = "make random-start"
says = "random_start: FAIL"

# Memory faults in the testbench's SRAM models, one of each kind, which the
# self-test must find where the reference model says.
[[fault]]
patch = "tests/faults/mbist_stuck_at.patch"
command = "make mbist-test"
says = "mbist_test: FAIL first fail in u_mem_norm1 (memory 1) at address 0x93, element M1, background 0"

[[fault]]
patch = "tests/faults/mbist_transition.patch"
command = "make mbist-test"
says = "mbist_test: FAIL first fail in u_mem_comb (memory 7) at address 0x2c, element M2, background 0"

[[fault]]
patch = "tests/faults/mbist_address_decoder.patch"
command = "make mbist-test"
says = "mbist_test: FAIL first fail in u_mem_integ2 (memory 6) at address 0xc0, element M1, background 0"

[[fault]]
patch = "tests/faults/mbist_coupling.patch"
command = "make mbist-test"
says = "mbist_test: FAIL first fail in u_mem_prev (memory 3) at address 0x7e, element M3, background 0"
