#!/bin/bash
set -uo pipefail
: "${TOP_BUILD:?}" "${PYTHON:?}" "${TOP_LEFS:?}"
good=$TOP_BUILD/route/top.def
faults=$TOP_BUILD/strap_spacing_faults
rm -rf "$faults"
mkdir -p "$faults"
$PYTHON tests/cases/top_strap_spacing/faults.py "$good" "$faults" || exit 1

passed=0
failed=0
expect() {
    local def=$1 status=$2
    shift 2
    local log=$faults/$(basename "$def" .def).log
    $PYTHON scripts/top_strap_spacing.py --def "$def" --lef $TOP_LEFS \
        --strap-offset VDD 37.5 --strap-offset VSS 112.5 > "$log" 2>&1
    local got=$?
    local missing=0
    for line in "$@"; do
        grep -q "$line" "$log" || missing=1
    done
    if [ "$got" -eq "$status" ] && [ "$missing" -eq 0 ]; then
        echo "pass: $(basename "$def") exits $got with '$*'"
        passed=$((passed + 1))
    else
        echo "FAIL: $(basename "$def") exits $got, wanted $status with '$*'"
        failed=$((failed + 1))
    fi
}
expect "$good" 0 "top_strap_spacing: pass"
expect "$faults/vss_strap_close.def" 1 "FAIL: top_strap_spacing: TM2.bR VDD" "3.000 um over"
expect "$faults/vdd_strap_shifted.def" 1 "FAIL: top_strap_spacing: VDD strap at 188.500 um"
expect "$faults/wide_wire_40um.def" 0 "top_strap_spacing: pass"
expect "$faults/wide_wire_60um.def" 1 "FAIL: top_strap_spacing: TM2.bR" "3.000 um over 60.000 um"
expect "$faults/narrow_wires_200um.def" 0 "top_strap_spacing: pass"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
