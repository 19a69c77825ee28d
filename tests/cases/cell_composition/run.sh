#!/bin/bash
set -uo pipefail
: "${BUILD:?}" "${PNR:?}"
work=$BUILD/cell_composition_faults
mkdir -p "$work"
def=$BUILD/final/demod.def

# A cell whose name and master fit no class.
first=$(grep -m1 -oE '^ *- _[0-9]+_ sg13g2_nand2_1' "$def" | awk '{print $2}')
[ -n "$first" ] || { echo "FAIL: no synthesized NAND2 in $def"; exit 1; }
sed "s/^\( *- \)$first /\1stray_cell /; s/( $first /( stray_cell /g" "$def" > "$work/unclassified.def"
cmp -s "$def" "$work/unclassified.def" && { echo "FAIL: the cell was not renamed"; exit 1; }

passed=0
failed=0
expect() {
    local name=$1 status=$2 line=$3 layout=$4
    COMPOSITION_DEF=$layout $PNR scripts/cell_composition.tcl > "$work/$name.log" 2>&1
    local got=$?
    if [ "$got" -eq "$status" ] && grep -q "$line" "$work/$name.log"; then
        echo "pass: $name exits $got with '$line'"
        passed=$((passed + 1))
    else
        echo "FAIL: $name exits $got, wanted $status with '$line'"
        failed=$((failed + 1))
    fi
}
expect final 0 "cell_composition: [0-9]* placed cells" "$def"
expect unclassified 1 "1 instances match no class, such as {stray_cell" "$work/unclassified.def"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
