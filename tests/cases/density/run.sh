#!/bin/bash
set -uo pipefail
: "${DENSITY_REPORT:?}" "${DENSITY_LOG:?}" "${FAULT_DIR:?}" "${DENSITY_SUMMARY:?}"
for file in "$DENSITY_REPORT" "$DENSITY_LOG"; do
    test -s "$file" || { echo "FAIL: no density run output $file"; exit 1; }
done
rm -rf "$FAULT_DIR"
mkdir -p "$FAULT_DIR"

# PLANTED COPIES
bytes=$(stat -c %s "$DENSITY_REPORT")
: > "$FAULT_DIR/empty.lyrdb"
head -c $((bytes / 2)) "$DENSITY_REPORT" > "$FAULT_DIR/truncated.lyrdb"
sed '0,/<\/item>/s//<\/item>\nmarker lost here/' "$DENSITY_REPORT" > "$FAULT_DIR/stray_line.lyrdb"
sed '0,/ratio_percent *: [0-9.]*/s//ratio_percent     : n\/a/' "$DENSITY_REPORT" > "$FAULT_DIR/bad_value.lyrdb"
grep -v "completed in" "$DENSITY_LOG" > "$FAULT_DIR/unfinished.log"
sed '10a Deck stopped' "$DENSITY_LOG" > "$FAULT_DIR/stray_line.log"

passed=0
failed=0
expect() {
    local report=$1 log=$2 status=$3 message=$4
    local name
    name=$(basename "$report").$(basename "$log")
    $DENSITY_SUMMARY --report "$report" --log "$log" > "$FAULT_DIR/$name.out" 2>&1
    local got=$?
    if [ "$got" -eq "$status" ] && grep -q -- "$message" "$FAULT_DIR/$name.out"; then
        echo "pass: $name exits $got with '$message'"
        passed=$((passed + 1))
    else
        echo "FAIL: $name exits $got, wanted $status with '$message'"
        head -3 "$FAULT_DIR/$name.out"
        failed=$((failed + 1))
    fi
}

# CASES
expect "$DENSITY_REPORT" "$DENSITY_LOG" 0 "rules checked"
expect "$FAULT_DIR/missing.lyrdb" "$DENSITY_LOG" 1 "FAIL no report"
expect "$FAULT_DIR/empty.lyrdb" "$DENSITY_LOG" 1 "FAIL report .* is empty"
expect "$FAULT_DIR/truncated.lyrdb" "$DENSITY_LOG" 1 "FAIL .*cannot parse report"
expect "$FAULT_DIR/stray_line.lyrdb" "$DENSITY_LOG" 1 "FAIL .*cannot parse text 'marker lost here'"
expect "$FAULT_DIR/bad_value.lyrdb" "$DENSITY_LOG" 1 "FAIL .*cannot parse value"
expect "$DENSITY_REPORT" "$FAULT_DIR/unfinished.log" 1 "FAIL .*did not finish"
expect "$DENSITY_REPORT" "$FAULT_DIR/stray_line.log" 1 "FAIL .*cannot parse line: 'Deck stopped'"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
