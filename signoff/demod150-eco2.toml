include = ["signoff/demod150.limits.toml", "signoff/demod.feeds.toml", "signoff/demod.common.toml"]
design = "eco/design150.json"

# Release 3.1: ECO 2, a metal-only change on release 3.0's routed database.
# make signoff-eco2 builds it in build/eco2 and points the included files'
# build folder there with -D build=build/eco2.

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

# Release 3.0's database is the router's own, which sign-off's reader does
# not take, so the start is the DEF written beside it.
[frozen]
start = "build/demod/final/demod.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change keeps every cell, fill included, in its place, and the abstract that the chip's top level has placed"

# SPARE CELLS
# Release 3.1's spares' list, with the spares that ECO 2 uses, is committed
# beside the change and must match the layout.
[[rebuilt]]
committed = "eco/spares.tsv"
built = "$build/views/demod.spares.tsv"

# MASKS
# The layers whose shapes differ from release 3.0's GDS, as make
# compare-layers writes them, are committed beside the change: the change
# may redraw only these.
[[rebuilt]]
committed = "eco/layers.txt"
built = "$build/views/demod.layers.txt"
