#!/bin/bash
set -uo pipefail
: "${SIM_RUN:?}" "${CHECK_SECONDS:?}" "${FAULT_DIR:?}"
mkdir -p "$FAULT_DIR"

passed=0
failed=0
expect() {
    local name=$1 want=$2 line=$3
    shift 3
    local log=$FAULT_DIR/$name.log
    timeout "$CHECK_SECONDS" $SIM_RUN "$@" > "$log" 2>&1
    local status=$?
    local got
    if [ "$status" -eq 124 ]; then
        got=time-out
    elif [ "$status" -ne 0 ]; then
        got=fail
    elif grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
        got=pass
    else
        got="bench failure without an error exit"
    fi
    # A fault must show its message twice, from the bench's own report and
    # from the simulator's report of $error. The good run must also have
    # judged at least one vector and one stage load.
    local found=1
    if [ "$want" = fail ]; then
        [ "$(grep -c -- "$line" "$log")" -ge 2 ] || found=0
    else
        grep -q -- "$line" "$log" || found=0
        ! grep -q "cordic range: " "$log" || found=0
        grep -q "^cordic_range_tb: [1-9][0-9]* vectors and [1-9][0-9]* stage loads judged" "$log" || found=0
    fi
    if [ "$got" = "$want" ] && [ "$found" -eq 1 ]; then
        echo "pass: $name is a $got with '$line'"
        passed=$((passed + 1))
    else
        echo "FAIL: $name is a $got (exit $status), wanted a $want with '$line', see $log"
        failed=$((failed + 1))
    fi
}
expect good pass "^BENCH PASS" +test=six
expect input fail "cordic range: I = 60000, Q = -\?[0-9]*, outside |I| <= 43690, |Q| <= 37837" +test=six +cordic_fault=input
expect fold fail "cordic range: x_next of iteration 2 is -458761, outside 0 .. 524287" +test=six +cordic_fault=fold
expect sum fail "cordic range: y_next of iteration 3 is 300000, outside -262144 .. 262143" +test=six +cordic_fault=sum
expect unknown_fault fail "unknown cordic_fault sums" +test=six +cordic_fault=sums
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
