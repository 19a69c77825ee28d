#!/bin/bash
# Planted faults of the power measurement with glitches counted. Each case
# copies the small files of the measurement's folder into a folder of its
# own, plants one fault, and runs the judgement (and the simulator or the
# power engine where the fault needs them). The real folder must pass, and
# each fault must fail with its own message.
set -uo pipefail
: "${TIMED_DIR:?}" "${FAULT_DIR:?}" "${TIMED_JUDGE:?}" "${PNR:?}" "${PYTHON:?}" "${SIM_SUMMARY:?}" \
    "${SIM_FAULT_SCOPE_RUN:?}" "${SIM_FAULT_MISMATCH_RUN:?}" "${SIM_FAULT_OTHER_RUN:?}" "${TIMED_SCOPE:?}" \
    "${TIMED_SECONDS:?}" "${BENCH_TOP:?}" "${OTHER_NETLIST:?}"

SMALL_FILES="demod.v liberty.txt probe_targets.txt probe_changes.json probe.txt timed.log zero.log timed.summary.txt
    zero.summary.txt timed.instances.txt zero.instances.txt timed.activity.txt zero.activity.txt timed133.log zero133.log
    timed133.summary.txt timed133.activity.txt zero133.activity.txt timed.window.activity.txt zero.window.activity.txt"
for file in $SMALL_FILES; do
    test -s "$TIMED_DIR/$file" || { echo "FAIL: no $TIMED_DIR/$file; run make timed-power first"; exit 1; }
done
mkdir -p "$FAULT_DIR"

# $1 case: a folder with links to every small file of the real run
copy_case() {
    local folder=$FAULT_DIR/$1
    mkdir -p "$folder"
    local file
    for file in $SMALL_FILES; do
        ln -s "$(realpath "$TIMED_DIR/$file")" "$folder/$file"
    done
    echo "$folder"
}

# $1 case, $2 file: replace the link by a copy that the case may change
own_copy() {
    local folder=$FAULT_DIR/$1
    rm -f "$folder/$2"
    cp "$TIMED_DIR/$2" "$folder/$2"
}

# The cases are judged against a limit that no figure reaches, so that each
# fails for its own fault alone; the figure's own cases lower it.
sed 's/^max = 110$/max = 1000/' signoff/demod150.limits.toml > "$FAULT_DIR/limits_high.toml"
sed 's/^max = 110$/max = 50/' signoff/demod150.limits.toml > "$FAULT_DIR/limits_low.toml"
for file in limits_high limits_low; do
    cmp -s signoff/demod150.limits.toml "$FAULT_DIR/$file.toml" \
        && { echo "FAIL: the limit of 110 mW is not in signoff/demod150.limits.toml"; exit 1; }
done

passed=0
failed=0
# $1 name, $2 expected exit status, $3 text that the output must hold, then
# extra arguments of the judgement
expect() {
    local name=$1 status=$2 text=$3
    shift 3
    local log=$FAULT_DIR/$name.log
    $TIMED_JUDGE --dir "$FAULT_DIR/$name" --out "$FAULT_DIR/$name.report.txt" \
        --limits "$FAULT_DIR/limits_high.toml" --pending /dev/null "$@" > "$log" 2>&1
    local got=$?
    if [ "$got" -eq "$status" ] && grep -q -- "$text" "$log"; then
        echo "pass: $name exits $got with '$text'"
        passed=$((passed + 1))
    else
        echo "FAIL: $name exits $got, expected $status with '$text'; see $log"
        tail -3 "$log"
        failed=$((failed + 1))
    fi
}

# THE REAL RUN
copy_case good > /dev/null
expect good 0 "timed_power: pass"

# AN SDF APPLIED AT THE WRONG SCOPE
# The simulator's first 2 us with the SDF given to the bench's top.
folder=$(copy_case wrong_scope)
timeout "$TIMED_SECONDS" $SIM_FAULT_SCOPE_RUN > "$folder/scope.log" 2>&1
if $SIM_SUMMARY --log "$folder/scope.log" --violations "$FAULT_DIR/scope.violations.tsv" --timed \
        --out "$FAULT_DIR/scope.summary.txt" > "$FAULT_DIR/scope.summary.log" 2>&1; then
    rm -f "$folder/timed.summary.txt"
    cp "$FAULT_DIR/scope.summary.txt" "$folder/timed.summary.txt"
    expect wrong_scope 1 "annotation: FAIL"
else
    # A summary that cannot be read stops the measurement as well.
    echo "pass: wrong_scope stops at the simulator's account: $(tail -1 "$FAULT_DIR/scope.summary.log")"
    passed=$((passed + 1))
fi

# THE ACTIVITY OF ANOTHER NETLIST
# A short zero-delay run of another netlist of the block, read by the power
# step of this one.
folder=$(copy_case other_netlist)
timeout "$TIMED_SECONDS" $SIM_FAULT_OTHER_RUN > "$folder/other.log" 2>&1
if [ -s "$FAULT_DIR/other.vcd" ]; then
    TIMED_ACTIVITY=$FAULT_DIR/other.vcd TIMED_VCD_SCOPE=${TIMED_SCOPE//./\/} TIMED_OUT=$folder/other \
        $PNR scripts/timed_power.tcl > "$folder/other.power.log" 2>&1
    rm -f "$FAULT_DIR/other.vcd"
    for file in instances.txt activity.txt; do
        rm -f "$folder/zero.$file"
        cp "$folder/other.$file" "$folder/zero.$file"
    done
    expect other_netlist 1 "activity zero-delay: FAIL"
else
    echo "FAIL: other_netlist: the run of $OTHER_NETLIST wrote no dump; see $folder/other.log"
    failed=$((failed + 1))
fi

# A TIMED RUN THAT NO LONGER MATCHES THE MODEL
# The netlist with the driver of one output bit swapped for an inverter, run
# in full with its SDF and without a dump.
folder=$(copy_case mismatch)
timeout "$TIMED_SECONDS" $SIM_FAULT_MISMATCH_RUN > "$folder/mismatch.log" 2>&1
rm -f "$folder/timed.log"
cp "$folder/mismatch.log" "$folder/timed.log"
expect mismatch 1 "the bench did not pass"

# THE PROBE: A CLOCK INSERTION AND A READ ARC THAT THE RUN DOES NOT SHOW
for case in insertion arc; do
    folder=$(copy_case probe_$case)
    own_copy "probe_$case" probe_targets.txt
    if [ "$case" = insertion ]; then
        awk '$1 == "register" { $3 = sprintf("%.4f", $3 + 0.030) } { print }' "$TIMED_DIR/probe_targets.txt" > "$folder/probe_targets.txt"
    else
        awk '$1 == "arcs" { $2 = sprintf("%.3f", $2 - 0.025) } { print }' "$TIMED_DIR/probe_targets.txt" > "$folder/probe_targets.txt"
    fi
    rm -f "$folder/probe.txt"
    $PYTHON scripts/timed_probe.py check --targets "$folder/probe_targets.txt" --changes "$TIMED_DIR/probe_changes.json" \
        --bench "$BENCH_TOP" > "$folder/probe.txt" 2>&1
    expect "probe_$case" 1 "the timed run's probe did not pass"
done

# A TIMING-CHECK VIOLATION OUTSIDE A SYNCHRONIZER, AFTER THE RESET
folder=$(copy_case violation)
own_copy violation timed.summary.txt
register=$(awk '$1 == "register" { print $2 }' "$TIMED_DIR/probe_targets.txt")
count=$(awk '$1 == "violations" { print $2 + 1 }' "$TIMED_DIR/timed.summary.txt")
sed -i "s/^violations .*/violations $count/" "$folder/timed.summary.txt"
echo "violation 50000000 $TIMED_SCOPE.$register sg13g2_sdfrbpq_1 setup 12" >> "$folder/timed.summary.txt"
expect violation 1 "violations: FAIL"

# A LINE OF THE POWER REPORT THAT CANNOT BE READ
folder=$(copy_case bad_line)
own_copy bad_line timed.instances.txt
sed -i '8s/^\( *\)[0-9.e+-]*/\1lost/' "$folder/timed.instances.txt"
expect bad_line 1 "cannot read the power line"

# A FIGURE OVER THE LIMIT, AND THE SAME FIGURE WITH A PENDING ROW
# A row that lists the judged figure rounded up to 0.01 mW gives OPEN; one
# that lists 0.01 mW less or more, one without a figure and a second row
# fail, so a listed miss can only shrink and its row follows it down.
copy_case over_limit > /dev/null
expect over_limit 1 "figure: FAIL" --limits "$FAULT_DIR/limits_low.toml"
judged=$(sed -n 's/^ *judged figure *\([0-9.]*\) mW.*/\1/p' "$FAULT_DIR/good.report.txt" | head -1)
[ -n "$judged" ] || { echo "FAIL: no judged figure in $FAULT_DIR/good.report.txt"; exit 1; }
met=$(awk -v f="$judged" 'BEGIN { m = int(f * 100); if (m < f * 100) m++; printf "%.2f", m / 100 }')
below=$(awk -v f="$met" 'BEGIN { printf "%.2f", f - 0.01 }')
above=$(awk -v f="$met" 'BEGIN { printf "%.2f", f + 0.01 }')
copy_case pending > /dev/null
printf 'timed_power   %s mW planted row for the test\n' "$met" > "$FAULT_DIR/pending_rows"
expect pending 0 "timed_power: OPEN, judged figure" --limits "$FAULT_DIR/limits_low.toml" --pending "$FAULT_DIR/pending_rows"
copy_case pending_below > /dev/null
printf 'timed_power   %s mW planted row for the test\n' "$below" > "$FAULT_DIR/pending_below_rows"
expect pending_below 1 "above the $below mW that the pending row" --limits "$FAULT_DIR/limits_low.toml" \
    --pending "$FAULT_DIR/pending_below_rows"
copy_case pending_above > /dev/null
printf 'timed_power   %s mW planted row for the test\n' "$above" > "$FAULT_DIR/pending_above_rows"
expect pending_above 1 "renew the row" --limits "$FAULT_DIR/limits_low.toml" --pending "$FAULT_DIR/pending_above_rows"
copy_case pending_bare > /dev/null
printf 'timed_power   planted row for the test\n' > "$FAULT_DIR/pending_bare_rows"
expect pending_bare 1 "states no figure in mW with two decimal places" --limits "$FAULT_DIR/limits_low.toml" --pending "$FAULT_DIR/pending_bare_rows"
copy_case pending_twice > /dev/null
cat "$FAULT_DIR/pending_rows" "$FAULT_DIR/pending_rows" > "$FAULT_DIR/pending_twice_rows"
expect pending_twice 1 "holds 2 rows" --limits "$FAULT_DIR/limits_low.toml" --pending "$FAULT_DIR/pending_twice_rows"

echo "test-timed-power: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
