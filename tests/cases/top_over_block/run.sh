#!/bin/bash
set -uo pipefail
: "${TOP_BUILD:?}" "${PYTHON:?}" "${TOP_LEFS:?}" "${TOP_VIEWS:?}"
good=$TOP_BUILD/route/top.def
faults=$TOP_BUILD/over_block_faults
rm -rf "$faults"
mkdir -p "$faults"
$PYTHON tests/cases/top_over_block/faults.py "$good" "$faults" "$TOP_VIEWS/demod.lef" || exit 1

passed=0
failed=0
expect() {
    local def=$1 status=$2 line=$3
    local log=$faults/$(basename "$def" .def).log
    $PYTHON scripts/top_over_block.py --def "$def" --lef $TOP_LEFS > "$log" 2>&1
    local got=$?
    if [ "$got" -eq "$status" ] && grep -q "$line" "$log"; then
        echo "pass: $(basename "$def") exits $got with '$line'"
        passed=$((passed + 1))
    else
        echo "FAIL: $(basename "$def") exits $got, wanted $status with '$line'"
        failed=$((failed + 1))
    fi
}
expect "$good" 0 "top_over_block: pass"
expect "$faults/metal4_over_block.def" 1 "FAIL: top_over_block: wire of net clk on Metal4 over the block"
expect "$faults/via_over_block.def" 1 "FAIL: top_over_block: via of net clk on Via2 over the block"
expect "$faults/metal3_past_pin.def" 1 "FAIL: top_over_block: wire of net clk on Metal3 over the block"
expect "$faults/metal4_in_corner.def" 0 "top_over_block: pass"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
