#!/bin/bash
set -uo pipefail
: "${CURRENT_DENSITY:?}" "${CURRENT_DIR:?}" "${FINAL_DEF:?}" "${TECH_LEF:?}" "${SRAM_LEFS:?}" "${FAULT_DIR:?}"
vdd=$CURRENT_DIR/VDD.current.csv
vss=$CURRENT_DIR/VSS.current.csv
rm -rf "$FAULT_DIR"
mkdir -p "$FAULT_DIR"/{wire_over,via_over,sram_pins_over,segment_off,via_off,bad_line,header_only}

# PLANTED COPIES
# 5 mA is over the limit of any Metal1 wire under 5 um and of any via of
# 12 cuts or fewer.
first_row() {
    awk -F, -v OFS=, -v lower="$1" -v upper="$2" -v set="$3" \
        '!done && $1 == lower && $4 == upper { split(set, value, " ");
            for (k in value) if (value[k] != "-") $k = value[k]; done = 1 } 1' "$vdd"
}
first_row Metal1 Metal1 "- - - - - - 5.000e-03" > "$FAULT_DIR/wire_over/VDD.current.csv"
first_row Metal1 Metal2 "- - - - - - 5.000e-03" > "$FAULT_DIR/via_over/VDD.current.csv"

# Rows moved outside the die.
first_row TopMetal1 TopMetal1 "- -10.0000 -10.0000 - -10.0000 -5.0000 -" > "$FAULT_DIR/segment_off/VDD.current.csv"
first_row Metal4 Metal5 "- -10.0000 -10.0000 - -10.0000 -10.0000 -" > "$FAULT_DIR/via_off/VDD.current.csv"

# 20 mA in each Via4 row over u_mem_run is more than the 14.4 mA that 36
# cuts carry, so both of its VDD pins exceed the cuts that feed them.
read -r sram_x sram_y master < <(grep -m1 -- "- u_mem_run.u_macro " "$FINAL_DEF" | awk '{ print $7, $8, $3 }')
read -r sram_w sram_h < <(cat $SRAM_LEFS | awk -v macro="$master" \
    '$1 == "MACRO" { inside = $2 == macro } inside && $1 == "SIZE" { print $2 * 1000, $4 * 1000; exit }')
awk -F, -v OFS=, -v x0="$sram_x" -v y0="$sram_y" -v x1="$((sram_x + sram_w))" -v y1="$((sram_y + sram_h))" \
    '$1 == "Metal4" && $4 == "Metal5" && $2 * 1000 >= x0 && $2 * 1000 <= x1 && $3 * 1000 >= y0 && $3 * 1000 <= y1 \
        { $7 = "2.000e-02" } 1' "$vdd" > "$FAULT_DIR/sram_pins_over/VDD.current.csv"

sed '10a Metal1,12.5000,n/a,Metal1,13.0000,5.0000,1.000e-06' "$vss" > "$FAULT_DIR/bad_line/VSS.current.csv"
head -1 "$vss" > "$FAULT_DIR/header_only/VSS.current.csv"

# A technology LEF without Metal1's limit, kept in the fault folder only.
awk '$1 == "LAYER" { layer = $2 } !(layer == "Metal1" && $1 == "DCCURRENTDENSITY")' "$TECH_LEF" \
    > "$FAULT_DIR/no_limit.lef"

passed=0
failed=0
expect() {
    local name=$1 vdd_file=$2 vss_file=$3 tech_lef=$4 status=$5
    shift 5
    local log=$FAULT_DIR/$name.log
    $CURRENT_DENSITY --tech-lef "$tech_lef" --current VDD="$vdd_file" VSS="$vss_file" \
        --report "$FAULT_DIR/$name.txt" > "$log" 2>&1
    local got=$?
    local missing=0
    for line in "$@"; do
        grep -q -- "$line" "$log" || missing=1
    done
    if [ "$got" -eq "$status" ] && [ "$missing" -eq 0 ] && cmp -s "$log" "$FAULT_DIR/$name.txt"; then
        echo "pass: $name exits $got with '$*'"
        passed=$((passed + 1))
    else
        echo "FAIL: $name exits $got, wanted $status with '$*' in the output and the same text in its report"
        grep -m3 "FAIL" "$log"
        failed=$((failed + 1))
    fi
}

# CASES
faults=$FAULT_DIR
expect good "$vdd" "$vss" "$TECH_LEF" 0 "^current_density: pass: 8 checks"
expect wire_over "$faults/wire_over/VDD.current.csv" "$vss" "$TECH_LEF" 1 \
    "^FAIL: VDD segments: 1 of" "^current_density: VDD vias: pass"
expect via_over "$faults/via_over/VDD.current.csv" "$vss" "$TECH_LEF" 1 \
    "^FAIL: VDD vias: 1 of" "^FAIL: VDD vias: Via1 " "^current_density: VDD segments: pass"
expect sram_pins_over "$faults/sram_pins_over/VDD.current.csv" "$vss" "$TECH_LEF" 1 \
    "^FAIL: VDD sram_pins: 2 of 16" "^FAIL: VDD sram_pins: u_mem_run.u_macro VDD!:" \
    "^FAIL: VDD sram_pins: u_mem_run.u_macro VDDARRAY!:"
expect segment_off "$faults/segment_off/VDD.current.csv" "$vss" "$TECH_LEF" 1 \
    "^FAIL: VDD rows: 1 of" "on no shape of VDD"
expect via_off "$faults/via_off/VDD.current.csv" "$vss" "$TECH_LEF" 1 \
    "^FAIL: VDD rows: 1 of" "off VDD's Metal4 and Metal5"
expect bad_line "$vdd" "$faults/bad_line/VSS.current.csv" "$TECH_LEF" 1 \
    "^FAIL: current_density: .*VSS.current.csv:11: cannot parse line"
expect missing "$vdd" "$faults/missing/VSS.current.csv" "$TECH_LEF" 1 \
    "^FAIL: current_density: no current file of VSS at"
expect header_only "$vdd" "$faults/header_only/VSS.current.csv" "$TECH_LEF" 1 \
    "^FAIL: current_density: VSS has no rows in"
expect no_limit "$vdd" "$vss" "$faults/no_limit.lef" 1 \
    "^FAIL: current_density: Metal1, which VDD's rows use, has no DCCURRENTDENSITY"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
