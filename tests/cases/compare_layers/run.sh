#!/bin/bash
set -uo pipefail
: "${LAYOUT_PYTHON:?}" "${GOOD_GDS:?}" "${LAYER_NAMES:?}" "${FAULT_DIR:?}"
mkdir -p "$FAULT_DIR"

$LAYOUT_PYTHON tests/cases/compare_layers/faults.py "$GOOD_GDS" "$FAULT_DIR" demod > "$FAULT_DIR/faults.log" 2>&1 \
    || { tail -20 "$FAULT_DIR/faults.log"; exit 1; }

passed=0
failed=0
expect() {
    local name=$1 status=$2 old=$3 new=$4 top=$5
    shift 5
    local log=$FAULT_DIR/$name.log
    $LAYOUT_PYTHON scripts/compare_layers.py --old "$old" --new "$new" --top "$top" --names "$LAYER_NAMES" \
        --report "$FAULT_DIR/$name.rst" > "$log" 2>&1
    local got=$?
    local missing=0
    for line in "$@"; do
        grep -q "$line" "$log" || missing=1
    done
    if [ "$got" -eq "$status" ] && [ "$missing" -eq 0 ]; then
        echo "pass: $name exits $got with '$*', $(sed -n 's/.* \([0-9]* s\) with .*/\1/p' "$log")"
        passed=$((passed + 1))
    else
        echo "FAIL: $name exits $got, wanted $status with '$*'"
        failed=$((failed + 1))
    fi
}
expect itself 0 "$GOOD_GDS" "$GOOD_GDS" demod "compare_layers: 0 of [0-9]* layers differ, 0 of them base layers"
expect metal_changed 0 "$GOOD_GDS" "$FAULT_DIR/metal_changed.gds" demod \
    "Metal2.drawing *10/0 .* differs$" "Metal2.text *10/25 .* differs$" "compare_layers: 2 of [0-9]* layers differ, 0 of them"
expect activ_moved 1 "$GOOD_GDS" "$FAULT_DIR/activ_moved.gds" demod \
    "Activ.drawing *1/0 .* differs, base layer" "FAIL base layers differ: Activ.drawing 1/0$"
expect base_text 1 "$GOOD_GDS" "$FAULT_DIR/base_text.gds" demod "FAIL base layers differ: TEXT.drawing 63/0$"
expect layer_added 1 "$FAULT_DIR/small_old.gds" "$FAULT_DIR/small_new.gds" demod \
    "GatPoly.pin *5/2 *old *0 new *1 xor *1 *differs, base layer" "Metal1.drawing *8/0 .* same"
expect no_top 2 "$FAULT_DIR/small_old.gds" "$FAULT_DIR/small_new.gds" other "FAIL .*small_old.gds holds no cell other"
expect no_file 2 "$FAULT_DIR/small_old.gds" "$FAULT_DIR/absent.gds" demod "FAIL cannot read .*absent.gds"
expect truncated 2 "$GOOD_GDS" "$FAULT_DIR/truncated.gds" demod "FAIL cannot read .*truncated.gds"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
