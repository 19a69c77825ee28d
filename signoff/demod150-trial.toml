include = ["signoff/demod150.limits.toml", "signoff/demod.feeds.toml", "signoff/demod.common.toml"]
design = "design150.json"

# Trial of a metal-only change on a copy of the release's final database
# (make trial). It is no release, and make signoff does not run it. The
# included files set the build folder, so make signoff-trial points it at
# build/trial with -D build=build/trial.

[[mode]]
name = "func"
sdc = ["constraints/demod.sdc"]
vars = { CORE_PERIOD_NS = "6.667" }

[[mode]]
name = "shift"
sdc = ["constraints/demod.sdc"]
vars = { CORE_PERIOD_NS = "6.667" }

# Capture of full scan: test_mode high and scan_en low on the scan clocks.
[[mode]]
name = "capture"
sdc = ["constraints/demod.sdc"]
vars = { CORE_PERIOD_NS = "6.667" }

# The release's database is the router's own, which sign-off's reader does
# not take (its schema is newer), so the start is the DEF written beside it.
[frozen]
start = "build/demod/final/demod.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change keeps every cell, fill included, in its place, and the abstract that the chip's top level has placed"

# SPARE CELLS
# The trial is held to the release's list, which its change renews, so this
# check fails (record 030).
[[rebuilt]]
committed = "flow/demod/spares.tsv"
built = "$build/views/demod.spares.tsv"
