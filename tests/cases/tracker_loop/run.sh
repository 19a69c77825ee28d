#!/bin/bash
set -uo pipefail
: "${BUILD:?}" "${PNR:?}"
work=$BUILD/tracker_loop_faults
mkdir -p "$work"
sdc=constraints/demod.sdc

# The core period cut to 6 ns, which the loop cannot meet.
sed 's/^    set core_period 6\.667$/    set core_period 6.0/' $sdc > "$work/short_period.sdc"
cmp -s $sdc "$work/short_period.sdc" && { echo "FAIL: the period was not cut"; exit 1; }
# The path group left out.
grep -v '^group_path -name tracker_loop' $sdc > "$work/no_group.sdc"

passed=0
failed=0
expect() {
    local name=$1 status=$2 line=$3 constraints=$4
    env -u CORE_PERIOD_NS FLOW_BUILD_DIR=$BUILD FLOW_SDC=$constraints $PNR scripts/tracker_loop_slack.tcl > "$work/$name.log" 2>&1
    local got=$?
    if [ "$got" -eq "$status" ] && grep -q "$line" "$work/$name.log"; then
        echo "pass: $name exits $got with '$line'"
        passed=$((passed + 1))
    else
        echo "FAIL: $name exits $got, wanted $status with '$line'"
        failed=$((failed + 1))
    fi
}
expect final 0 "tracker_loop slack at slow" $sdc
expect short_period 1 "tracker_loop misses by" "$work/short_period.sdc"
expect no_group 1 "the constraints define no path group tracker_loop" "$work/no_group.sdc"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
