# TOP-LEVEL RUN
# The block as a chip would take it: its hand-off views only, placed with a
# stand-in for the monitor in its north-east corner, fed from TopMetal2 and
# wired to top pins on its edges.
.PHONY: top top-picture test-top

TOP_VIEWS ?= $(BUILD)/views
TOP_BUILD ?= build/top
TOP_THREADS := 4
TOP_LEFS = $(call setting,tech_lef) $(TOP_VIEWS)/$(DESIGN).lef $(TOP_BUILD)/top_monitor.lef
TOP_SCRIPTS := $(call hashes,flow/top/setup.tcl)
export TOP_VIEWS TOP_THREADS
export TOP_BUILD_DIR = $(TOP_BUILD)

top: $(TOP_BUILD)/checks.txt $(TOP_BUILD)/timing/slow.txt $(TOP_BUILD)/timing/fast.txt $(TOP_BUILD)/top.png
	@cat $(TOP_BUILD)/logs/*.time
	@cat $(filter %.txt,$^)

# $(call run_top,STEP,LOG,ENVIRONMENT)
define run_top
	@mkdir -p $(TOP_BUILD)/logs
	@start=$$(date +%s); \
	$(3) $(PNR) flow/top/$(1).tcl > $(TOP_BUILD)/logs/$(2).log 2>&1 \
	    || { tail -30 $(TOP_BUILD)/logs/$(2).log; exit 1; }; \
	echo "top $(2): $$(( $$(date +%s) - start )) s" > $(TOP_BUILD)/logs/$(2).time
endef

# GENERATED INPUTS
# The monitor keeps its size in um whatever the block's outline, so its
# stand-in is drawn from the keep-out's settings, not from the abstract.
$(TOP_BUILD)/top_monitor.lef: $(call hashes,scripts/top_monitor_lef.py flow/demod/setup.tcl)
	@mkdir -p $(@D)
	$(PYTHON) scripts/top_monitor_lef.py --width $(call setting,keepout_width) --height $(call setting,keepout_height) --out $@

$(TOP_BUILD)/top.v: $(TOP_VIEWS)/$(DESIGN).lef $(call hashes,scripts/top_netlist.py)
	@mkdir -p $(@D)
	$(PYTHON) scripts/top_netlist.py --lef $< --out $@

# STEPS
$(TOP_BUILD)/floorplan/top.odb: $(TOP_BUILD)/top.v $(TOP_BUILD)/top_monitor.lef $(call hashes,flow/top/floorplan.tcl flow/top/check_placement.tcl) $(TOP_SCRIPTS)
	$(call run_top,floorplan,floorplan)
	$(call run_top,check_placement,check_placement)
	@grep "^check_placement" $(TOP_BUILD)/logs/check_placement.log

$(TOP_BUILD)/pdn/top.odb: $(TOP_BUILD)/floorplan/top.odb $(call hashes,flow/top/pdn.tcl) $(TOP_SCRIPTS)
	$(call run_top,pdn,pdn)
	@grep -E "^(check_power_grid|supply_crossings)" $(TOP_BUILD)/logs/pdn.log

$(TOP_BUILD)/route/top.odb: $(TOP_BUILD)/pdn/top.odb $(call hashes,flow/top/route.tcl) $(TOP_SCRIPTS)
	$(call run_top,route,route)
	@grep "^route:" $(TOP_BUILD)/logs/route.log

# Each corner in a session of its own, so the block's models don't mix.
$(TOP_BUILD)/timing/%.txt: $(TOP_BUILD)/route/top.odb $(TOP_VIEWS)/$(DESIGN).%.lib \
        $(call hashes,flow/top/timing.tcl constraints/top.sdc scripts/top_clock_latency.tcl) $(TOP_SCRIPTS)
	$(call run_top,timing,timing_$*,TOP_CORNER=$*)

# LAYOUT CHECKS
$(TOP_BUILD)/checks.txt: $(TOP_BUILD)/route/top.odb $(call hashes,scripts/top_over_block.py scripts/top_strap_spacing.py scripts/top_def.py)
	$(PYTHON) scripts/top_over_block.py --def $(TOP_BUILD)/route/top.def --lef $(TOP_LEFS) \
	    > $(TOP_BUILD)/logs/over_block.log 2>&1 || { cat $(TOP_BUILD)/logs/over_block.log; exit 1; }
	$(PYTHON) scripts/top_strap_spacing.py --def $(TOP_BUILD)/route/top.def --lef $(TOP_LEFS) \
	    --strap-offset VDD $(call setting,strap_offset(VDD)) --strap-offset VSS $(call setting,strap_offset(VSS)) \
	    --strap-width $(call setting,strap_width) --strap-pitch $(call setting,strap_pitch) \
	    > $(TOP_BUILD)/logs/strap_spacing.log 2>&1 || { cat $(TOP_BUILD)/logs/strap_spacing.log; exit 1; }
	cat $(TOP_BUILD)/logs/over_block.log $(TOP_BUILD)/logs/strap_spacing.log > $@

# PICTURE
# The router draws no pictures, so the open tool renders the routed DEF.
$(TOP_BUILD)/top.png: $(TOP_BUILD)/route/top.odb $(call hashes,flow/top/picture.tcl) $(TOP_SCRIPTS)
	QT_QPA_PLATFORM=offscreen TOP_PICTURE=$@ $(OPENROAD) -exit -no_init -threads $(TOP_THREADS) flow/top/picture.tcl \
	    > $(TOP_BUILD)/logs/picture.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/picture.log; exit 1; }

top-picture: $(TOP_BUILD)/top.png
	cp $< doc/top.png

# PLANTED FAULTS
# Each check must pass on the run's own layout and fail on copies with a
# fault planted.
test-top: $(TOP_BUILD)/checks.txt
	TOP_BUILD=$(TOP_BUILD) PNR="$(PNR)" PYTHON=$(PYTHON) tests/cases/top_placement/run.sh
	TOP_BUILD=$(TOP_BUILD) PYTHON=$(PYTHON) TOP_LEFS="$(TOP_LEFS)" tests/cases/top_over_block/run.sh
	TOP_BUILD=$(TOP_BUILD) PYTHON=$(PYTHON) TOP_LEFS="$(TOP_LEFS)" tests/cases/top_strap_spacing/run.sh
