#!/bin/bash
set -uo pipefail
: "${TOP_BUILD:?}" "${PNR:?}" "${TOP_VIEWS:?}"
faults=$TOP_BUILD/placement_faults
rm -rf "$faults"
mkdir -p "$faults"
top=$(realpath "$TOP_BUILD")

# A scratch folder that shares the run's floorplan, so the checks of the
# moved monitor leave the run's own report alone.
scratch() {
    local dir=$faults/$1
    mkdir -p "$dir"
    ln -s "$top/floorplan" "$dir/floorplan"
    ln -s "$top/top_monitor.lef" "$dir/top_monitor.lef"
    echo "$dir"
}

passed=0
failed=0
expect() {
    local name=$1 status=$2 line=$3 dir=$4 views=$5 shift=$6
    TOP_BUILD_DIR=$dir TOP_VIEWS=$views TOP_MONITOR_SHIFT=$shift $PNR flow/top/check_placement.tcl > "$faults/$name.log" 2>&1
    local got=$?
    if [ "$got" -eq "$status" ] && grep -q "$line" "$faults/$name.log"; then
        echo "pass: $name exits $got with '$line'"
        passed=$((passed + 1))
    else
        echo "FAIL: $name exits $got, wanted $status with '$line'"
        failed=$((failed + 1))
    fi
}
expect in_corner 0 "check_placement: pass" "$(scratch in_corner)" "$TOP_VIEWS" "0 0"
expect west_1um 1 "u_monitor overlaps u_demod" "$(scratch west_1um)" "$TOP_VIEWS" "-1 0"
expect south_1um 1 "u_monitor overlaps u_demod" "$(scratch south_1um)" "$TOP_VIEWS" "0 -1"

# The same floorplan from an abstract without its OVERLAP outline, where the
# block is a full rectangle.
rectangle=$faults/rectangle
mkdir -p "$rectangle/views"
for file in "$TOP_VIEWS"/*; do
    ln -s "$(realpath "$file")" "$rectangle/views/$(basename "$file")"
done
rm "$rectangle/views/demod.lef"
awk '/^ *LAYER OVERLAP *;/ { skip = 1; next } skip && /^ *RECT/ { next } { skip = 0; print }' \
    "$TOP_VIEWS/demod.lef" > "$rectangle/views/demod.lef"
cp "$TOP_BUILD/top.v" "$TOP_BUILD/top_monitor.lef" "$rectangle/"
if grep -q OVERLAP "$rectangle/views/demod.lef"; then
    echo "FAIL: rectangle abstract still has OVERLAP"
    failed=$((failed + 1))
elif TOP_BUILD_DIR=$rectangle TOP_VIEWS=$rectangle/views $PNR flow/top/floorplan.tcl > "$faults/rectangle_floorplan.log" 2>&1; then
    expect rectangle 1 "u_monitor overlaps u_demod" "$rectangle" "$rectangle/views" "0 0"
else
    echo "FAIL: no floorplan from the rectangle abstract"
    failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
