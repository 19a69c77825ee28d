#!/bin/bash
set -uo pipefail
: "${BUILD:?}" "${PNR:?}" "${MAKE:?}"
good=$BUILD/final/demod.odb
stitched=$BUILD/scan_stitch/chains.txt
faults=$BUILD/trace_chains_faults
mkdir -p "$faults"

GOOD_DB=$good GOOD_CHAINS=$stitched FAULT_DIR=$faults $PNR tests/cases/trace_chains/faults.tcl > "$faults/faults.log" 2>&1 \
    || { tail -20 "$faults/faults.log"; exit 1; }

passed=0
failed=0
expect() {
    local name=$1 input=$2 status=$3
    shift 3
    local log=$faults/$name.log
    local variable=CHAINS_DB
    [ "${input##*.}" = def ] && variable=CHAINS_DEF
    env "$variable=$input" CHAINS_REPORT="$faults/$name.txt" $PNR scripts/trace_chains.tcl > "$log" 2>&1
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

# A report that must equal the stitching stage's, or differ from it only
# in one chain's length.
same() {
    local name=$1 expected=$2
    if cmp -s "$faults/$name.txt" "$expected"; then
        echo "pass: $name gives the expected chains"
        passed=$((passed + 1))
    else
        echo "FAIL: $name gives other chains than $expected"
        diff "$faults/$name.txt" "$expected" | head -10
        failed=$((failed + 1))
    fi
}

expect final_db "$good" 0 "trace_chains: 9 chains of [0-9]* flops"
same final_db "$stitched"
expect final_def "$BUILD/final/demod.def" 0 "trace_chains: 9 chains of [0-9]* flops"
same final_def "$stitched"
awk '$2 == 3 { $5 += 1 } { print }' "$stitched" > "$faults/spliced_expected.txt"
expect spliced "$faults/spliced.odb" 0 "trace_chains: 9 chains of [0-9]* flops, 38 spare registers on none"
same spliced "$faults/spliced_expected.txt"
# The scan shift of the spliced netlist passes with the traced chains and
# fails with the stitching stage's.
scan_shift() {
    local name=$1 chains=$2 want=$3 line=$4
    local log=$faults/$name.log
    $MAKE --no-print-directory scan-shift SCAN_NETLIST="$faults/spliced.v" SCAN_CHAINS="$chains" \
        SCAN_DIR="$faults/$name" > "$log" 2>&1
    local status=$?
    local got=fail
    [ "$status" -eq 0 ] && got=pass
    if [ "$got" = "$want" ] && grep -q "$line" "$log"; then
        echo "pass: $name is a $got with '$line'"
        passed=$((passed + 1))
    else
        echo "FAIL: $name is a $got, wanted a $want with '$line'"
        failed=$((failed + 1))
    fi
}
scan_shift scan_shift_traced "$faults/spliced.txt" pass "scan_out\[3\] on clk, length 614, .* 0 wrong"
scan_shift scan_shift_stitched "$stitched" fail "FAIL scan_out\[3\] becomes known after 614 shifts, the layout gives 613"

expect cut "$faults/cut.odb" 1 "FAIL scan_in\[4\]: .* reaches no scan flop and no scan output" "FAIL scan_out\[4\] ends no chain"
expect merged "$faults/merged.odb" 1 "FAIL scan_in\[1\]: .* is reached a second time, first from scan_in\[0\]" \
    "FAIL net .* on a chain has more than one driver"
expect inverted "$faults/inverted.odb" 1 "FAIL scan_in\[2\]: inverts its data"
expect bypassed "$faults/bypassed.odb" 1 "FAIL 1 scan flops on no chain"
expect open_end "$faults/open_end.odb" 1 "FAIL scan_in\[6\]: .* reaches no scan flop" "FAIL scan_out\[6\] ends no chain"
expect spare_loose "$faults/spare_loose.odb" 1 "FAIL 1 scan flops on no chain, spare_cordic_0_clk_reg"
expect no_database "$faults/absent.odb" 1 "FLOW FAIL: no database"
for name in cut merged inverted bypassed open_end spare_loose no_database; do
    if [ -e "$faults/$name.txt" ]; then
        echo "FAIL: $name left a chain report"
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
