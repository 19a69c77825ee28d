#!/bin/bash
set -uo pipefail
: "${MAKE:?}" "${PYTHON:?}" "${SCAN_NETLIST:?}" "${SCAN_CHAINS:?}" "${FAULT_DIR:?}"
mkdir -p "$FAULT_DIR"

$PYTHON tests/cases/scan_shift/faults.py "$SCAN_NETLIST" "$SCAN_CHAINS" "$FAULT_DIR" > "$FAULT_DIR/faults.log" 2>&1 \
    || { tail -20 "$FAULT_DIR/faults.log"; exit 1; }

passed=0
failed=0
expect() {
    local name=$1 want=$2 netlist=$3 chains=$4
    shift 4
    local log=$FAULT_DIR/$name.log
    $MAKE --no-print-directory scan-shift SCAN_NETLIST="$netlist" SCAN_CHAINS="$chains" \
        SCAN_DIR="$FAULT_DIR/$name" > "$log" 2>&1
    local status=$?
    local got=fail
    [ "$status" -eq 0 ] && got=pass
    local missing=0
    for line in "$@"; do
        grep -q "$line" "$log" || missing=1
    done
    if [ "$got" = "$want" ] && [ "$missing" -eq 0 ]; then
        echo "pass: $name is a $got with '$*'"
        passed=$((passed + 1))
    else
        echo "FAIL: $name is a $got, wanted a $want with '$*'"
        failed=$((failed + 1))
    fi
}
expect good pass "$SCAN_NETLIST" "$SCAN_CHAINS" "scan_shift: PASS 9 chains"
expect swapped fail "$FAULT_DIR/swapped.v" "$SCAN_CHAINS" \
    "FAIL scan_out\[0\] has [0-9]* lost" "FAIL scan_out\[1\] has [0-9]* lost"
expect cut fail "$FAULT_DIR/cut.v" "$SCAN_CHAINS" "FAIL scan_out\[8\] never becomes known"
expect long fail "$SCAN_NETLIST" "$FAULT_DIR/long.txt" "FAIL scan_out\[3\] becomes known after [0-9]* shifts, the layout gives"
expect missing fail "$SCAN_NETLIST" "$FAULT_DIR/missing.txt" "FAIL no chain starts at scan_in\[5\]"
expect garbled fail "$SCAN_NETLIST" "$FAULT_DIR/garbled.txt" "unparsed line"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
