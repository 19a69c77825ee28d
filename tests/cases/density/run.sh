#!/bin/bash
set -uo pipefail
: "${DENSITY_REPORT:?}" "${DENSITY_LOG:?}" "${DENSITY_GDS:?}" "${FAULT_DIR:?}" "${DENSITY_SUMMARY:?}"
for file in "$DENSITY_REPORT" "$DENSITY_LOG" "$DENSITY_GDS"; do
    test -s "$file" || { echo "FAIL: no density run input or output $file"; exit 1; }
done
rm -rf "$FAULT_DIR"
mkdir -p "$FAULT_DIR/copy"

# PLANTED COPIES
bytes=$(stat -c %s "$DENSITY_REPORT")
: > "$FAULT_DIR/empty.lyrdb"
head -c $((bytes / 2)) "$DENSITY_REPORT" > "$FAULT_DIR/truncated.lyrdb"
sed '0,/<\/item>/s//<\/item>\nmarker lost here/' "$DENSITY_REPORT" > "$FAULT_DIR/stray_line.lyrdb"
sed '0,/ratio_percent *: [0-9.]*/s//ratio_percent     : n\/a/' "$DENSITY_REPORT" > "$FAULT_DIR/bad_value.lyrdb"
grep -v "completed in" "$DENSITY_LOG" > "$FAULT_DIR/unfinished.log"
sed '10a Deck stopped' "$DENSITY_LOG" > "$FAULT_DIR/stray_line.log"
grep -v "Executing rule M3Fil.k$" "$DENSITY_LOG" > "$FAULT_DIR/rule_missing.log"

# The first window's figure set to 1 %, and the first window of M2Fil.h
# taken out of the report.
awk '/window_bbox_um/ { window = 1 }
     window && !done && /ratio_percent/ { sub(/ratio_percent *: [0-9.]+/, "ratio_percent     : 1.000"); done = 1 }
     { print }' "$DENSITY_REPORT" > "$FAULT_DIR/window_figure.lyrdb"
awk '/<item>/ { held = $0; holding = 1; next }
     holding { held = held "\n" $0 }
     holding && /<\/item>/ { holding = 0; if (!dropped && held ~ /M2Fil\.h/) { dropped = 1 } else { print held }; next }
     { print }' "$DENSITY_REPORT" > "$FAULT_DIR/window_dropped.lyrdb"

# The run's own files under other names in another folder.
cp "$DENSITY_REPORT" "$FAULT_DIR/copy/report.lyrdb"
cp "$DENSITY_LOG" "$FAULT_DIR/copy/deck.log"
cp "$DENSITY_GDS" "$FAULT_DIR/copy/layout.gds"

passed=0
failed=0
expect() {
    local report=$1 log=$2 gds=$3 status=$4 message=$5
    local name
    name=$(basename "$report").$(basename "$log").$(basename "$gds")
    $DENSITY_SUMMARY --report "$report" --log "$log" --gds "$gds" > "$FAULT_DIR/$name.out" 2>&1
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
good=$(basename "$DENSITY_REPORT").$(basename "$DENSITY_LOG").$(basename "$DENSITY_GDS").out
expect "$DENSITY_REPORT" "$DENSITY_LOG" "$DENSITY_GDS" 0 "rules checked"
expect "$FAULT_DIR/copy/report.lyrdb" "$FAULT_DIR/copy/deck.log" "$FAULT_DIR/copy/layout.gds" 0 "rules checked"
if cmp -s "$FAULT_DIR/$good" "$FAULT_DIR/report.lyrdb.deck.log.layout.gds.out"; then
    echo "pass: the copies in another folder give the same summary"
    passed=$((passed + 1))
else
    echo "FAIL: the copies in another folder give another summary"
    diff "$FAULT_DIR/$good" "$FAULT_DIR/report.lyrdb.deck.log.layout.gds.out" | head -5
    failed=$((failed + 1))
fi
expect "$FAULT_DIR/missing.lyrdb" "$DENSITY_LOG" "$DENSITY_GDS" 1 "FAIL no report"
expect "$FAULT_DIR/empty.lyrdb" "$DENSITY_LOG" "$DENSITY_GDS" 1 "FAIL report .* is empty"
expect "$FAULT_DIR/truncated.lyrdb" "$DENSITY_LOG" "$DENSITY_GDS" 1 "FAIL .*cannot parse report"
expect "$FAULT_DIR/stray_line.lyrdb" "$DENSITY_LOG" "$DENSITY_GDS" 1 "FAIL .*cannot parse text 'marker lost here'"
expect "$FAULT_DIR/bad_value.lyrdb" "$DENSITY_LOG" "$DENSITY_GDS" 1 "FAIL .*cannot parse value"
expect "$DENSITY_REPORT" "$FAULT_DIR/unfinished.log" "$DENSITY_GDS" 1 "FAIL .*did not finish"
expect "$DENSITY_REPORT" "$FAULT_DIR/stray_line.log" "$DENSITY_GDS" 1 "FAIL .*cannot parse line: 'Deck stopped'"
expect "$DENSITY_REPORT" "$FAULT_DIR/rule_missing.log" "$DENSITY_GDS" 1 "FAIL the deck log never executed rule M3Fil.k"
expect "$DENSITY_REPORT" "$DENSITY_LOG" "$FAULT_DIR/missing.gds" 1 "FAIL no GDS at"
expect "$FAULT_DIR/window_figure.lyrdb" "$DENSITY_LOG" "$DENSITY_GDS" 1 "FAIL .*the report gives 1.000 % in window .*, the GDS measures"
expect "$FAULT_DIR/window_dropped.lyrdb" "$DENSITY_LOG" "$DENSITY_GDS" 1 "FAIL M2Fil.h: the report has 7 windows beyond 25.00 %, the GDS measures 8"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
