# LAYER COMPARISON
# Two GDS files are flattened and compared layer by layer. A metal-only
# change passes while no base layer differs, that is every layer but
# Metal1 to TopMetal2 and their vias. LAYER_REPORT names a table of the
# changed layers for the release notes.
.PHONY: compare-layers test-compare-layers

LAYER_NAMES ?= $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
LAYER_THREADS := 4
OLD ?=
NEW ?=
LAYER_REPORT ?=

compare-layers:
	@test -n "$(OLD)" -a -n "$(NEW)" || { echo "compare_layers: FAIL give the two GDS files as OLD=FILE NEW=FILE"; exit 1; }
	$(LAYOUT_PYTHON) scripts/compare_layers.py --old $(OLD) --new $(NEW) --top $(DESIGN) --names $(LAYER_NAMES) \
	    --threads $(LAYER_THREADS) $(if $(LAYER_REPORT),--report $(LAYER_REPORT))

# The release's GDS against itself and against copies with a metal shape
# and label changed (a pass), a base-layer shape or label changed, a layer
# added, no top cell, and a missing or cut-off file.
test-compare-layers: $(FINAL_GDS)
	LAYOUT_PYTHON=$(LAYOUT_PYTHON) GOOD_GDS=$(FINAL_GDS) LAYER_NAMES=$(LAYER_NAMES) \
	    FAULT_DIR=$(BUILD)/compare_layers_faults tests/cases/compare_layers/run.sh
