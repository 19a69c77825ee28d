#!/bin/bash
set -uo pipefail
: "${TOP_BUILD:?}" "${PNR:?}" "${TOP_VIEWS:?}" "${PYTHON:?}"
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

# The block's notch is the keep-out with its clearance and the core margin,
# so the monitor stands clear of the block on its west and south sides. A
# shift of 1 um leaves the corner without an overlap, and a shift of 1 um
# past the clearance enters the block.
corner="TOP FAIL: the monitor is not at the block's north-east corner"
expect west_1um 1 "$corner" "$(scratch west_1um)" "$TOP_VIEWS" "-1 0"
expect south_1um 1 "$corner" "$(scratch south_1um)" "$TOP_VIEWS" "0 -1"
expect east_1um 1 "$corner" "$(scratch east_1um)" "$TOP_VIEWS" "1 0"
read -r notch_x notch_y <<< "$(awk '/LAYER OVERLAP/ { overlap = 1; x = ""; y = ""; next }
    overlap && $1 == "RECT" { if (x == "" || $4 < x) x = $4; if (y == "" || $5 < y) y = $5; next }
    overlap { print x, y; exit }' "$TOP_VIEWS/demod.lef")"
read -r block_width block_height <<< "$(awk '/^ *SIZE / { print $2, $4; exit }' "$TOP_VIEWS/demod.lef")"
read -r monitor_width monitor_height <<< "$(awk '/^ *SIZE / { print $2, $4; exit }' "$TOP_BUILD/top_monitor.lef")"
if [ -z "$notch_x" ] || [ -z "$notch_y" ] || [ -z "$block_width" ] || [ -z "$monitor_width" ]; then
    echo "FAIL: no notch or size in the abstracts"
    failed=$((failed + 1))
else
    west=$(awk -v w="$block_width" -v m="$monitor_width" -v n="$notch_x" 'BEGIN { printf "%.3f", n - (w - m) - 1 }')
    south=$(awk -v h="$block_height" -v m="$monitor_height" -v n="$notch_y" 'BEGIN { printf "%.3f", n - (h - m) - 1 }')
    expect west_past_clearance 1 "u_monitor overlaps u_demod" "$(scratch west_past_clearance)" "$TOP_VIEWS" "$west 0"
    expect south_past_clearance 1 "u_monitor overlaps u_demod" "$(scratch south_past_clearance)" "$TOP_VIEWS" "0 $south"
fi

# A stand-in of a fifth of the block's width by a third of its height, the
# corner's shares in release 3.1's outline.
shares=$faults/shares
mkdir -p "$shares"
cp "$TOP_BUILD/top.v" "$shares/"
if ! $PYTHON scripts/top_monitor_lef.py --width "$(awk -v w="$block_width" 'BEGIN { printf "%.3f", w / 5 }')" \
        --height "$(awk -v h="$block_height" 'BEGIN { printf "%.3f", h / 3 }')" --out "$shares/top_monitor.lef" \
        > "$faults/shares_lef.log" 2>&1; then
    echo "FAIL: no stand-in of shares"
    failed=$((failed + 1))
elif TOP_BUILD_DIR=$shares $PNR flow/top/floorplan.tcl > "$faults/shares_floorplan.log" 2>&1; then
    expect shares 1 "TOP FAIL: the monitor stand-in is not the keep-out's size" "$shares" "$TOP_VIEWS" "0 0"
else
    echo "FAIL: no floorplan with the stand-in of shares"
    failed=$((failed + 1))
fi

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
