# FORMAL EQUIVALENCE OF CHANGED UNITS
# Each proof is a miter in SymbiYosys of a changed unit against the unit it
# replaced, which is read from git at run time, with the memories' read data
# as free inputs (see tests/equivalence).

# The guard lets a make call name this file whether or not the first
# makefile includes it.
ifndef EQUIVALENCE_MK
EQUIVALENCE_MK := $(lastword $(MAKEFILE_LIST))

.PHONY: cic-equivalence test-cic-equivalence norm-equivalence test-norm-equivalence \
        counter-equivalence test-counter-equivalence cordic-equivalence test-cordic-equivalence \
        cordic-angle-equivalence test-cordic-angle-equivalence \
        norm-dither-equivalence test-norm-dither-equivalence norm-shift-gate test-norm-shift-gate

# CIC UNIT
# rtl/demod_cic.sv against the mainline unit of commit 3b335df, whose comb
# memory holds the comb delays {z2, z1} where the new unit holds the last two
# i2' values {p2, p1}. The flow's equivalence checker compares the units at
# their ports, where the comb write word differs by design, and finds them
# unequal. Here the comb memory's read data are mapped between the two
# encodings.
CIC_EQ_DIR := build/equivalence/cic_comb
CIC_MAINLINE := 3b335df

# The proof: k-induction with z3, and a reach check against a vacuous pass.
cic-equivalence:
	@CIC_EQ_DIR=$(CIC_EQ_DIR) CIC_MAINLINE=$(CIC_MAINLINE) tests/equivalence/cic_comb/run.sh proof

# The same proof on a copy with a planted fault must fail.
test-cic-equivalence:
	@CIC_EQ_DIR=$(CIC_EQ_DIR) CIC_MAINLINE=$(CIC_MAINLINE) tests/equivalence/cic_comb/run.sh fault

# NORMALIZER
# The shared control and three slices against release 2.0's three slices,
# each of which carried its own sample pipeline, tags and selects. Since the
# control forms the gain target from its own copy of the dither generator,
# in_dither is the input stage's generator here, not a free input.
NORM_EQ_DIR := build/equivalence/norm_control
NORM_RELEASE := 029659f

norm-equivalence:
	@NORM_EQ_DIR=$(NORM_EQ_DIR) NORM_RELEASE=$(NORM_RELEASE) tests/equivalence/norm_control/run.sh proof

test-norm-equivalence:
	@NORM_EQ_DIR=$(NORM_EQ_DIR) NORM_RELEASE=$(NORM_RELEASE) tests/equivalence/norm_control/run.sh fault

# NORMALIZER GAIN TARGET
# The control with the trailing dither generator against release 4.1's
# control, whose gain target rode a six-stage delay line. The new unit holds
# only while in_dither is the input stage's generator, so the miter drives
# in_dither from a copy of it that steps on in_valid. The targets are
# compared in every cycle but the first five after a core reset, when
# release 4.1's line still carries targets from before it and no sample is
# in cycle 7.
NORM_DITHER_EQ_DIR := build/equivalence/norm_dither
NORM_DITHER_RELEASE := 2fe305d

norm-dither-equivalence:
	@NORM_DITHER_EQ_DIR=$(NORM_DITHER_EQ_DIR) NORM_DITHER_RELEASE=$(NORM_DITHER_RELEASE) tests/equivalence/norm_dither/run.sh proof

test-norm-dither-equivalence:
	@NORM_DITHER_EQ_DIR=$(NORM_DITHER_EQ_DIR) NORM_DITHER_RELEASE=$(NORM_DITHER_RELEASE) tests/equivalence/norm_dither/run.sh fault

# NORMALIZER SHIFT GATE
# The control with its shift gate as the clock gate cell behaves against the
# same control with the gate open in every cycle, as the two normalizer
# proofs above take it, with every input free and the clock and latch
# stepped apart. Both hold the same value in every register, so the gate
# changes no value.
NORM_GATE_DIR := build/equivalence/norm_shift_gate

norm-shift-gate:
	@NORM_GATE_DIR=$(NORM_GATE_DIR) tests/equivalence/norm_shift_gate/run.sh proof

test-norm-shift-gate:
	@NORM_GATE_DIR=$(NORM_GATE_DIR) tests/equivalence/norm_shift_gate/run.sh fault

# EVENT COUNTERS
# The core control with clock-gated event counters against release 2.0's
# unit, in functional mode (scan_en low) and with no self-test: the select,
# busy and tail inputs are held idle, so the owed-clear flag stays at 0.
COUNTER_EQ_DIR := build/equivalence/event_counters
COUNTER_RELEASE := 029659f

counter-equivalence:
	@COUNTER_EQ_DIR=$(COUNTER_EQ_DIR) COUNTER_RELEASE=$(COUNTER_RELEASE) tests/equivalence/event_counters/run.sh proof

test-counter-equivalence:
	@COUNTER_EQ_DIR=$(COUNTER_EQ_DIR) COUNTER_RELEASE=$(COUNTER_RELEASE) tests/equivalence/event_counters/run.sh fault

# CORDIC
# Two iterations a stage against release 2.0's one, with the new unit's
# outputs delayed nine cycles in the miter. The removed registers have no
# partner, so the miter relates each new stage to the old stages by one
# iteration's step.
CORDIC_EQ_DIR := build/equivalence/cordic
CORDIC_RELEASE := 029659f

cordic-equivalence:
	@CORDIC_EQ_DIR=$(CORDIC_EQ_DIR) EQ_RELEASE=$(CORDIC_RELEASE) tests/equivalence/cordic/run.sh proof

test-cordic-equivalence:
	@CORDIC_EQ_DIR=$(CORDIC_EQ_DIR) EQ_RELEASE=$(CORDIC_RELEASE) tests/equivalence/cordic/run.sh fault

# CORDIC ANGLE
# The angle one iteration behind x and y, every angle step steered by a
# register, against release 4.1's unit at the same latency.
CORDIC_ANGLE_EQ_DIR := build/equivalence/cordic_angle
CORDIC_ANGLE_RELEASE := 2fe305d

cordic-angle-equivalence:
	@CORDIC_ANGLE_EQ_DIR=$(CORDIC_ANGLE_EQ_DIR) EQ_RELEASE=$(CORDIC_ANGLE_RELEASE) tests/equivalence/cordic_angle/run.sh proof

test-cordic-angle-equivalence:
	@CORDIC_ANGLE_EQ_DIR=$(CORDIC_ANGLE_EQ_DIR) EQ_RELEASE=$(CORDIC_ANGLE_RELEASE) tests/equivalence/cordic_angle/run.sh fault

include tools/unit_equivalence.mk
endif
