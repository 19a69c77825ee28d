#!/bin/bash
set -uo pipefail
: "${BUILD:?}" "${LAYOUT_PYTHON:?}" "${KEEPOUT_SIZE:?}"
good=$BUILD/final/demod.gds
def=$BUILD/final/demod.def
faults=$BUILD/check_gds_faults
mkdir -p "$faults"

read -r keepout_width keepout_height <<< "$KEEPOUT_SIZE"
$LAYOUT_PYTHON tests/cases/check_gds/faults.py "$good" "$faults" demod "$def" "$keepout_width" "$keepout_height" \
    > "$faults/faults.log" 2>&1 || { tail -20 "$faults/faults.log"; exit 1; }

passed=0
failed=0
expect() {
    local gds=$1 status=$2
    shift 2
    local log=$faults/$(basename "$gds").log
    $LAYOUT_PYTHON scripts/check_gds.py --gds "$gds" --def "$def" --top demod \
        --keepout-width "$keepout_width" --keepout-height "$keepout_height" > "$log" 2>&1
    local got=$?
    local missing=0
    for line in "$@"; do
        grep -q "$line" "$log" || missing=1
    done
    if [ "$got" -eq "$status" ] && [ "$missing" -eq 0 ]; then
        echo "pass: $(basename "$gds") exits $got with '$*'"
        passed=$((passed + 1))
    else
        echo "FAIL: $(basename "$gds") exits $got, wanted $status with '$*'"
        failed=$((failed + 1))
    fi
}
expect "$good" 0 "check_gds: all checks pass"
expect "$faults/wire_in_keepout.gds" 1 "FAIL: keepout"
expect "$faults/wire_past_shares.gds" 1 "FAIL: keepout: 1 shapes"
expect "$faults/topmetal2_strap.gds" 1 "FAIL: topmetal2" "check_gds: tm2_spacing: pass"
expect "$faults/topmetal2_close.gds" 1 "FAIL: topmetal2" "FAIL: tm2_spacing"
expect "$faults/topmetal2_spaced.gds" 1 "FAIL: topmetal2" "check_gds: tm2_spacing: pass"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
