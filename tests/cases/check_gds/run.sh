#!/bin/bash
set -uo pipefail
: "${BUILD:?}" "${LAYOUT_PYTHON:?}" "${KEEPOUT_SIZE:?}" "${KEEPOUT_CLEARANCE:?}"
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
        --keepout-width "$keepout_width" --keepout-height "$keepout_height" --keepout-clearance "$KEEPOUT_CLEARANCE" > "$log" 2>&1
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
expect "$faults/fill_west_band.gds" 1 "FAIL: fill_keepout: 1 fill shapes" "check_gds: keepout: pass"
expect "$faults/fill_south_band.gds" 1 "FAIL: fill_keepout: 1 fill shapes" "check_gds: keepout: pass"
expect "$faults/fill_topmetal1.gds" 1 "FAIL: fill_layers: .*126/22 (1)" "check_gds: fill_keepout: pass"
expect "$faults/fill_activ.gds" 1 "FAIL: fill_layers: .*1/22 (1)"
expect "$faults/fill_gatpoly.gds" 1 "FAIL: fill_layers: .*5/22 (1)"
expect "$faults/filled.gds" 0 "check_gds: all checks pass" "check_gds: fill_layers: pass: .*Metal1 [1-9].*Metal5 [1-9]"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
