#!/bin/bash
set -uo pipefail
: "${PYTHON:?}" "${SIGNOFF_DIR:?}" "${FLOW_SUMMARY:?}" "${FAULT_DIR:?}"
mkdir -p "$FAULT_DIR"

$PYTHON tests/cases/timing_summary/faults.py "$SIGNOFF_DIR" "$FAULT_DIR" > "$FAULT_DIR/faults.log" 2>&1 \
    || { tail -20 "$FAULT_DIR/faults.log"; exit 1; }
head -3 "$FLOW_SUMMARY" > "$FAULT_DIR/flow_garbled.txt"
echo "setup_slack_slow_ns" >> "$FAULT_DIR/flow_garbled.txt"

passed=0
failed=0
expect() {
    local name=$1 status=$2 folder=$3 flow=$4
    shift 4
    local log=$FAULT_DIR/$name.log
    local out=$FAULT_DIR/$name.timing.txt
    echo "an earlier summary" > "$out"
    $PYTHON scripts/timing_summary.py --signoff "$folder" --run test --commit test --flow-summary "$flow" \
        --out "$out" > "$log" 2>&1
    local got=$?
    local missing=0
    for line in "$@"; do
        grep -q "$line" "$log" "$out" 2>/dev/null || missing=1
    done
    # A failed run must leave no summary behind.
    if [ "$got" -ne 0 ] && [ -e "$out" ]; then
        missing=1
    fi
    if [ "$got" -eq "$status" ] && [ "$missing" -eq 0 ]; then
        echo "pass: $name exits $got with '$*'"
        passed=$((passed + 1))
    else
        echo "FAIL: $name exits $got, wanted $status with '$*'"
        failed=$((failed + 1))
    fi
}
expect good 0 "$FAULT_DIR/good" "$FLOW_SUMMARY" "sign-off run test, commit test" \
    "^func   slow_[^ ]*  *-\?[0-9]*\.[0-9]\{3\}  *-\?[0-9]*\.[0-9]\{3\}" "^shift  fast_" "tracker_loop"
expect no_figure 1 "$FAULT_DIR/no_figure" "$FLOW_SUMMARY" "FAIL report.json has no figure hold_slack_shift_typ_"
expect no_report 1 "$FAULT_DIR/no_report" "$FLOW_SUMMARY" "FAIL cannot read .*report.json"
expect no_corner 1 "$FAULT_DIR/no_corner" "$FLOW_SUMMARY" "FAIL 0 corner folders named fast_\*"
expect no_group 1 "$FAULT_DIR/no_group" "$FLOW_SUMMARY" "FAIL func slow_.* setup.rpt reports no path of group tracker_loop"
expect cut_path 1 "$FAULT_DIR/cut_path" "$FLOW_SUMMARY" "FAIL .*hold.rpt: the last path has no slack"
expect failing_group 1 "$FAULT_DIR/failing_group" "$FLOW_SUMMARY" "FAIL group pclk fails setup at func slow_.* the reports give no total"
expect no_hold_rows 1 "$FAULT_DIR/no_hold_rows" "$FLOW_SUMMARY" "FAIL .*sta.tsv lists no min slack"
expect flow_garbled 1 "$FAULT_DIR/good" "$FAULT_DIR/flow_garbled.txt" "FAIL .*flow_garbled.txt:4: unparsed line"
expect no_flow 1 "$FAULT_DIR/good" "$FAULT_DIR/none.txt" "FAIL no flow summary"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
