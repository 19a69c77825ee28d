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
