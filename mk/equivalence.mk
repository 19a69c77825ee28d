# FORMAL EQUIVALENCE OF THE CIC UNIT
# rtl/demod_cic.sv against the mainline unit of commit 3b335df, whose comb
# memory holds the comb delays {z2, z1} where the new unit holds the last two
# i2' values {p2, p1}. The flow's equivalence checker compares the units at
# their ports, where the comb write word differs by design, and finds them
# unequal; this proof is a miter in SymbiYosys with the memories' read data
# free and mapped (see tests/equivalence/cic_comb). The mainline unit is read
# from git at run time.

# The guard lets a make call name this file whether or not the first
# makefile includes it.
ifndef EQUIVALENCE_MK
EQUIVALENCE_MK := $(lastword $(MAKEFILE_LIST))

.PHONY: cic-equivalence test-cic-equivalence

CIC_EQ_DIR := build/equivalence/cic_comb
CIC_MAINLINE := 3b335df

# The proof: k-induction with z3, and a reach check against a vacuous pass.
cic-equivalence:
	@CIC_EQ_DIR=$(CIC_EQ_DIR) CIC_MAINLINE=$(CIC_MAINLINE) tests/equivalence/cic_comb/run.sh proof

# The same proof on a copy with a planted fault must fail.
test-cic-equivalence:
	@CIC_EQ_DIR=$(CIC_EQ_DIR) CIC_MAINLINE=$(CIC_MAINLINE) tests/equivalence/cic_comb/run.sh fault

endif
