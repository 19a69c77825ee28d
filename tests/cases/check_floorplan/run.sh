#!/bin/bash
set -uo pipefail
: "${BUILD:?}" "${PNR:?}"
stage=${STAGE:-scan_stitch}
good=$BUILD/$stage/demod.def
faults=$BUILD/check_floorplan_faults/$stage
mkdir -p "$faults"
if [ "$stage" = final ]; then
    export CHECK_STAGE=final
fi

GOOD_DEF=$good FAULT_DIR=$faults $PNR tests/cases/check_floorplan/faults.tcl > "$faults/faults.log" 2>&1 \
    || { tail -20 "$faults/faults.log"; exit 1; }

passed=0
failed=0
expect() {
    local def=$1 status=$2 line=$3
    CHECK_DEF=$def $PNR scripts/check_floorplan.tcl > "$def.log" 2>&1
    local got=$?
    if [ "$got" -eq "$status" ] && grep -q "$line" "$def.log"; then
        echo "pass: $(basename "$def") exits $got with '$line'"
        passed=$((passed + 1))
    else
        echo "FAIL: $(basename "$def") exits $got, wanted $status with '$line'"
        failed=$((failed + 1))
    fi
}
expect "$good" 0 "check_floorplan: all checks pass"
expect "$faults/macro_flipped.def" 1 "FAIL: macro_orientation"
expect "$faults/cell_in_keepout.def" 1 "FAIL: keepout_instances"
expect "$faults/wire_in_keepout.def" 1 "FAIL: keepout_wires"
expect "$faults/spare_group_moved.def" 1 "FAIL: spare_reach: .*control [0-9]* ([1-9][0-9]* out"
expect "$faults/spare_group_moved.def" 1 "FAIL: spare_buses: .*u_regs.init_q has no control group"
expect "$faults/spare_tie_overloaded.def" 1 "FAIL: spare_ties: .*spare_control_0_low_0 drives 9 pins"
expect "$faults/spare_in_chain.def" 1 "FAIL: spare_scan: .*spare_cordic_0_clk_reg SCD is not tied low"
expect "$faults/spare_gate_removed.def" 1 "FAIL: spare_kits: .*spare_cordic_1_xor2_0 missing"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
