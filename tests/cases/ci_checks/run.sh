#!/bin/bash
set -uo pipefail
: "${BUILD:?}" "${PNR:?}"
work=$BUILD/ci_check_faults
mkdir -p "$work"
sdc=constraints/demod.sdc

# A constraint that names a port the design lacks.
sed 's/\[get_ports m_axis_tready\]/[get_ports m_axis_ready]/' $sdc > "$work/unmatched.sdc"
# Output delays dropped from the stream, leaving its outputs untimed.
grep -v 'set_output_delay.*m_axis_tvalid' $sdc > "$work/unconstrained.sdc"

passed=0
failed=0
expect() {
    local name=$1 line=$2
    shift 2
    "$@" > "$work/$name.log" 2>&1
    local got=$?
    if [ "$got" -ne 0 ] && grep -q "$line" "$work/$name.log"; then
        echo "pass: $name stops the flow with '$line'"
        passed=$((passed + 1))
    else
        echo "FAIL: $name exits $got without '$line'"
        failed=$((failed + 1))
    fi
}
expect unmatched_constraint "constraints name objects that do not exist" \
    env FLOW_BUILD_DIR=$BUILD FLOW_SDC="$work/unmatched.sdc" $PNR tests/cases/ci_checks/constrained.tcl
expect unconstrained_endpoint "check_setup is not clean" \
    env FLOW_BUILD_DIR=$BUILD FLOW_SDC="$work/unconstrained.sdc" $PNR tests/cases/ci_checks/constrained.tcl
expect macro_in_keepout "illegal macro placement" \
    env FLOW_BUILD_DIR=$BUILD FAULT=macro_in_keepout $PNR tests/cases/ci_checks/faults.tcl
expect unconnected_supply "unconnected supply pins" \
    env FLOW_BUILD_DIR=$BUILD FAULT=unconnected_supply $PNR tests/cases/ci_checks/faults.tcl
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
