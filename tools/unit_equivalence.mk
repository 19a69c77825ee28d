# CHANGED UNITS AGAINST RELEASE 2.0
# The netlist of the core control, synthesized with the block's register
# policy, against the RTL of release 2.0's unit, from a core reset and with
# the self-test inputs idle. The normalizer and the CORDIC have no such
# target, since the checker cannot relate their registers
# (logs/norm_control_eqcheck.txt, logs/cordic_eqcheck.txt).
.PHONY: counter-netlist-equivalence test-counter-netlist-equivalence

COUNTER_NETLIST_DIR := build/unit_equivalence/event_counters
COUNTER_NETLIST_RELEASE := 029659f

counter-netlist-equivalence:
	@COUNTER_NETLIST_DIR=$(COUNTER_NETLIST_DIR) COUNTER_RELEASE=$(COUNTER_NETLIST_RELEASE) tools/counter_equivalence.sh proof

# The same check on a copy with a planted fault must find a difference.
test-counter-netlist-equivalence:
	@COUNTER_NETLIST_DIR=$(COUNTER_NETLIST_DIR) COUNTER_RELEASE=$(COUNTER_NETLIST_RELEASE) tools/counter_equivalence.sh fault
