#!/bin/bash
# Runs the testbench runs that an ECO adds against the RTL before and after
# the change. Each must fail before and pass after.
set -uo pipefail
: "${SIM_BEFORE:?}" "${SIM_AFTER:?}" "${CHECK_SECONDS:?}" "${OUT_DIR:?}" "${OLD_JSON:?}" "${NEW_JSON:?}" "${PYTHON:?}"
mkdir -p "$OUT_DIR"

# NEW RUNS
# The ECO's runs whose tests the old design description does not list.
mapfile -t runs < <("$PYTHON" - "$OLD_JSON" "$NEW_JSON" <<'PY'
import json, sys
def tests(plusargs):
    return [word for word in plusargs.split() if word.startswith("+test=")]
old = {tuple(tests(p)) for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]}
for plusargs in json.load(open(sys.argv[2]))["bench"]["plusargs"]:
    if tuple(tests(plusargs)) not in old:
        print(plusargs)
PY
)
if [ "${#runs[@]}" -eq 0 ]; then
    echo "eco_contrast: FAIL no new runs in $NEW_JSON"
    exit 1
fi

verdict() {
    local log=$1 status=$2
    if [ "$status" -eq 124 ]; then
        echo time-out
    elif grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log" && [ "$status" -eq 0 ]; then
        echo pass
    elif grep -q "BENCH FAIL" "$log"; then
        echo fail
    else
        echo "no verdict (exit $status)"
    fi
}

wrong=0
index=0
for plusargs in "${runs[@]}"; do
    index=$((index + 1))
    for side in before after; do
        log=$OUT_DIR/run${index}_$side.log
        if [ "$side" = before ]; then
            command=$SIM_BEFORE
            want=fail
        else
            command=$SIM_AFTER
            want=pass
        fi
        # shellcheck disable=SC2086
        timeout "$CHECK_SECONDS" $command $plusargs > "$log" 2>&1
        got=$(verdict "$log" $?)
        first=$(grep -m 1 "BENCH FAIL" "$log" | cut -c1-150)
        if [ "$got" = "$want" ]; then
            echo "eco_contrast: run $index ($plusargs) $side the change: $got, as wanted ${first:+($first)}"
        else
            echo "eco_contrast: FAIL run $index ($plusargs) $side the change: $got, wanted $want, see $log"
            wrong=$((wrong + 1))
        fi
    done
done
if [ "$wrong" -ne 0 ]; then
    echo "eco_contrast: FAIL $wrong of $((2 * ${#runs[@]})) outcomes wrong"
    exit 1
fi
echo "eco_contrast: PASS ${#runs[@]} new runs fail before the change and pass after it"
