#!/bin/bash
set -uo pipefail
name=$1
log=$2
seconds=$3
shift 3

start=$(date +%s)
timeout "$seconds" "$@" > "$log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))

grep "^$name: " "$log" | head -40
if [ "$status" -eq 124 ]; then
    echo "$name: FAIL stopped after $seconds s, see $log"
    exit 1
fi
if [ "$status" -ne 0 ]; then
    grep -v "^$name: " "$log" | tail -10
    echo "$name: FAIL simulator exit status $status, see $log"
    exit 1
fi

# A run that ends without its verdict line did not finish its checks, and
# a line from the simulator itself may be a warning that nobody reads.
if grep -q "^$name: FAIL" "$log" || ! grep -q "^$name: PASS" "$log"; then
    echo "$name: FAIL no pass line in $log"
    exit 1
fi
if grep -q -v "^$name: " "$log"; then
    grep -v "^$name: " "$log" | head -5
    echo "$name: FAIL unparsed lines in $log"
    exit 1
fi
echo "$name: done in $elapsed s"
