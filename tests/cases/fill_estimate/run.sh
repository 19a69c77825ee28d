#!/bin/bash
set -uo pipefail
: "${BUILD:?}" "${FILL_LIST:?}" "${SIGNOFF_OUT:?}" "${PNR:?}" "${LAYOUT_PYTHON:?}" "${FILL_ESTIMATE:?}" \
    "${FILL_THREADS:?}" "${SDC:?}" "${FAULT_DIR:?}"
for file in "$FILL_LIST" "$BUILD/final/demod.gds" "$BUILD/final/demod.def"; do
    test -s "$file" || { echo "FAIL: no $file"; exit 1; }
done
rm -rf "$FAULT_DIR"
mkdir -p "$FAULT_DIR"

# PLANTED COPIES
start=$(date +%s)
$LAYOUT_PYTHON tests/cases/fill_estimate/faults.py "$BUILD/final/demod.gds" "$BUILD/final/demod.def" "$FILL_LIST" \
    "$FAULT_DIR" > "$FAULT_DIR/faults.log" 2>&1 || { tail -20 "$FAULT_DIR/faults.log"; exit 1; }
echo "faults: plate and short drawn in $(( $(date +%s) - start )) s"
sed '2a Metal3 lost here' "$FILL_LIST" > "$FAULT_DIR/bad_line.fill.txt"
echo "# no boxes" > "$FAULT_DIR/empty.fill.txt"

# Sign-off's outputs linked, with one grade's report or the activity left out
link_signoff() {
    local folder=$1
    local grade
    for grade in demod150 demod; do
        mkdir -p "$folder/$grade/parasitics" "$folder/$grade/activity"
        for file in report.json parasitics/slow_1p08V_125C.spef activity/activity.tcl; do
            test -e "$SIGNOFF_OUT/$grade/$file" && ln -s "$(realpath "$SIGNOFF_OUT/$grade/$file")" "$folder/$grade/$file"
        done
    done
}
link_signoff "$FAULT_DIR/signoff_no_report"
rm "$FAULT_DIR/signoff_no_report/demod/report.json"
link_signoff "$FAULT_DIR/signoff_no_activity"
rm "$FAULT_DIR/signoff_no_activity/demod150/activity/activity.tcl"

# An activity file whose pins name nothing in the netlist
link_signoff "$FAULT_DIR/signoff_foreign_activity"
rm "$FAULT_DIR/signoff_foreign_activity/demod150/activity/activity.tcl"
sed 's/::so::activity(/::so::activity(elsewhere./' "$SIGNOFF_OUT/demod150/activity/activity.tcl" \
    > "$FAULT_DIR/signoff_foreign_activity/demod150/activity/activity.tcl"

passed=0
failed=0
expect() {
    local name=$1 status=$2 fill=$3 signoff=$4
    shift 4
    local log=$FAULT_DIR/$name.log
    local start
    start=$(date +%s)
    $FILL_ESTIMATE --pnr "$PNR" --fill "$fill" --signoff "$signoff" --out "$FAULT_DIR/$name" \
        --report "$FAULT_DIR/$name.report.txt" > "$log" 2>&1
    local got=$?
    local seconds=$(( $(date +%s) - start ))
    local missing=0
    for line in "$@"; do
        grep -q -- "$line" "$log" || missing=1
    done
    if [ "$got" -eq "$status" ] && [ "$missing" -eq 0 ]; then
        echo "pass: $name exits $got with '$*' ($seconds s)"
        passed=$((passed + 1))
    else
        echo "FAIL: $name exits $got, wanted $status with '$*' ($seconds s)"
        tail -3 "$log"
        failed=$((failed + 1))
    fi
}

# CASES
expect good 0 "$FILL_LIST" "$SIGNOFF_OUT" "fill_estimate: pass" "unfilled parasitics: pass" "fill seen: pass"
expect bad_line 1 "$FAULT_DIR/bad_line.fill.txt" "$SIGNOFF_OUT" "bad_line.fill.txt:3: cannot read fill line"
expect no_report 1 "$FILL_LIST" "$FAULT_DIR/signoff_no_report" "FAIL: fill_estimate: no sign-off report"
expect no_activity 1 "$FILL_LIST" "$FAULT_DIR/signoff_no_activity" "FAIL: fill_estimate: no activity file"
expect foreign_activity 1 "$FILL_LIST" "$FAULT_DIR/signoff_foreign_activity" "FAIL: activity: 0.00% of pins"
expect short 1 "$FAULT_DIR/short.fill.txt" "$SIGNOFF_OUT" "router step extract exits 1"
expect plate 1 "$FAULT_DIR/plate.fill.txt" "$SIGNOFF_OUT" "FAIL: setup demod150" "FAIL: power demod150" \
    "FAIL: fill_estimate: .* margins unmet"

# A fill net without boxes must give the final stage's parasitics exactly,
# and the good run's fill must not.
start=$(date +%s)
mkdir -p "$FAULT_DIR/empty"
FILL_STEP=extract FILL_DIR=$FAULT_DIR/empty FILL_LIST=$FAULT_DIR/empty.fill.txt \
    FILL_TOPMETAL1=$FAULT_DIR/empty.fill.txt FLOW_BUILD_DIR=$BUILD FLOW_SDC=$SDC FLOW_THREADS=$FILL_THREADS \
    $PNR scripts/fill_estimate.tcl > "$FAULT_DIR/empty.log" 2>&1
got=$?
same=1
for corner in slow fast; do
    $LAYOUT_PYTHON tests/cases/fill_estimate/same_spef.py "$FAULT_DIR/empty/filled/demod.$corner.spef" \
        "$BUILD/final/demod.$corner.spef" >> "$FAULT_DIR/empty.log" 2>&1 || same=0
done
$LAYOUT_PYTHON tests/cases/fill_estimate/same_spef.py "$FAULT_DIR/good/filled/demod.slow.spef" \
    "$BUILD/final/demod.slow.spef" >> "$FAULT_DIR/empty.log" 2>&1 && same=0
if [ "$got" -eq 0 ] && [ "$same" -eq 1 ]; then
    echo "pass: empty fill net exits 0 with the final stage's slow and fast SPEF, the good fill's differs" \
        "($(( $(date +%s) - start )) s)"
    passed=$((passed + 1))
else
    echo "FAIL: empty fill net exits $got, wanted 0 with the final stage's SPEF and the good fill's different"
    tail -3 "$FAULT_DIR/empty.log"
    failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
