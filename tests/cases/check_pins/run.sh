#!/bin/bash
set -uo pipefail
: "${PYTHON:?}" "${PIN_FILE:?}" "${PIN_LEF:?}" "${PIN_DEF:?}" "${PIN_KEPT_ORDER:?}" "${FAULT_DIR:?}"
mkdir -p "$FAULT_DIR"

$PYTHON tests/cases/check_pins/faults.py "$PIN_FILE" "$PIN_LEF" "$PIN_DEF" "$FAULT_DIR" > "$FAULT_DIR/faults.log" 2>&1 \
    || { tail -20 "$FAULT_DIR/faults.log"; exit 1; }

passed=0
failed=0
expect() {
    local name=$1 status=$2 pins=$3 lef=$4 def=$5
    shift 5
    local log=$FAULT_DIR/$name.log
    $PYTHON scripts/check_pins.py --pins "$pins" --lef "$lef" --def "$def" --kept-order "$PIN_KEPT_ORDER" > "$log" 2>&1
    local got=$?
    local missing=0
    for line in "$@"; do
        grep -q "$line" "$log" || missing=1
    done
    if [ "$got" -eq "$status" ] && [ "$missing" -eq 0 ]; then
        echo "pass: $name exits $got with '$*'"
        passed=$((passed + 1))
    else
        echo "FAIL: $name exits $got, wanted $status with '$*'"
        failed=$((failed + 1))
    fi
}

expect good 0 "$PIN_FILE" "$PIN_LEF" "$PIN_DEF" "check_pins: [0-9]* ports agree"
expect moved 1 "$PIN_FILE" "$PIN_LEF" "$FAULT_DIR/moved.def" \
    "FAIL: fe_valid: y [0-9.]* um in the pin file, [0-9.]* um in the abstract, [0-9.]* um in the DEF"
expect layer 1 "$PIN_FILE" "$FAULT_DIR/layer.lef" "$PIN_DEF" \
    "FAIL: m_axis_tvalid: layer Metal3 in the pin file, Metal4 in the abstract, Metal3 in the DEF"
expect swapped 1 "$FAULT_DIR/swapped.pins" "$PIN_LEF" "$PIN_DEF" \
    "FAIL: fe_sensor\[0\]: y" "FAIL: fe_sensor\[1\]: y"
expect missing 1 "$PIN_FILE" "$FAULT_DIR/missing.lef" "$PIN_DEF" \
    "FAIL: scan_in\[3\]: in the pin file and DEF, not in the abstract"
expect edge 1 "$FAULT_DIR/edge.pins" "$PIN_LEF" "$PIN_DEF" \
    "FAIL: m_axis_tready: edge north in the pin file, east in the abstract, east in the DEF"
expect order 1 "$FAULT_DIR/order.pins" "$PIN_LEF" "$PIN_DEF" \
    "FAIL: fe_sensor\[2\]: pin file orders it after fe_sensor\[1\] on the west edge"
expect renamed 1 "$FAULT_DIR/renamed.pins" "$FAULT_DIR/renamed.lef" "$FAULT_DIR/renamed.def" \
    "FAIL: fe_valid: west 3 in the pin file, west 2 in $PIN_KEPT_ORDER" \
    "FAIL: fe_frame_start: west 2 in the pin file, west 3 in $PIN_KEPT_ORDER"
expect garbled 2 "$FAULT_DIR/garbled.pins" "$PIN_LEF" "$PIN_DEF" "FAIL: .*garbled.pins:[0-9]*: unparsed line"
expect open 2 "$PIN_FILE" "$FAULT_DIR/open.lef" "$PIN_DEF" "FAIL: .*MACRO demod is not closed"
expect short 2 "$PIN_FILE" "$PIN_LEF" "$FAULT_DIR/short.def" "FAIL: .*PINS declares [0-9]* pins and lists"
expect no_def 2 "$PIN_FILE" "$PIN_LEF" "$FAULT_DIR/none.def" "FAIL: cannot read the DEF"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
