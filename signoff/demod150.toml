include = ["signoff/demod150.limits.toml", "signoff/demod.feeds.toml", "signoff/demod.common.toml"]
design = "design150.json"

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
