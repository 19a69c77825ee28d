# SYNTHESIS
SYNTH_THREADS := 8
SYNTH = gatesyn tools/synth.tcl
SYNTH_SUMMARY = grep -h "FLOW-040"

# PLACE AND ROUTE
PNR_THREADS := 8
PNR = laypnr -exit -no_splash -threads $(PNR_THREADS)
# Warnings by which the timer tells of a constraint that names nothing.
export FLOW_UNMATCHED := STA-[0-9]+\].*(not found|does nothing)
# Options of the router's own that the layout scripts take from a hook.
export FLOW_HOOKS := tools/layout_hooks.tcl

# The SDF of the power measurement also carries the arcs that the timer
# leaves out of its own analysis (set, reset and pins held constant), so that
# the simulator does not run them at zero delay.
TIMED_SDF_OPTIONS := -compute_unused_arcs

# EQUIVALENCE
EQUIV_JOB := tools/eqcheck.yaml
EQUIV_RUN := tools/eqcheck.sh

# SIMULATION
SIM = poppy sim

# UNIT SIZES
# Synthesis of one unit alone, for the size estimate of the specification.
UNIT_SYNTH = gatesyn tools/unit_size.tcl
UNIT_SUMMARY = sed -n "s/.*\[FLOW-040\] \([0-9]* cells, [0-9]* of them registers\).*/\1/p"

# GLITCH ESTIMATE
# One CORDIC unit synthesized alone at the 150 MHz period, for the glitch
# estimate of tests/power.
GLITCH_SYNTH = gatesyn tools/glitch.tcl
