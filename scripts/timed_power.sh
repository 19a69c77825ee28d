#!/bin/bash
# The runs of the power measurement with glitches counted (mk/timed_power.mk).
# Each step that cannot run, or whose output is missing, stops the
# measurement with FAIL. Each dump is read by the probe and the power
# engine and then removed; its size and the times of every step go into
# run.txt for the run record.
set -uo pipefail
: "${TIMED_DIR:?}" "${PNR:?}" "${PYTHON:?}" "${SIM_TIMED_RUN:?}" "${SIM_ZERO_RUN:?}" "${SIM_SUMMARY:?}"
: "${TIMED_SCOPE:?}" "${TIMED_SECONDS:?}" "${BENCH_TOP:?}"

fail() {
    echo "timed_power: FAIL $*"
    exit 1
}

mkdir -p "$TIMED_DIR" || fail "cannot make $TIMED_DIR"
record=$TIMED_DIR/run.txt
: > "$record"
step() {
    echo "$1 $2" >> "$record"
}

# TIMING
start=$(date +%s)
$PNR scripts/timed_power_sdf.tcl > "$TIMED_DIR/sdf.log" 2>&1 || { tail -5 "$TIMED_DIR/sdf.log"; fail "the SDF step failed, see $TIMED_DIR/sdf.log"; }
grep -q "^timed_power: SDF" "$TIMED_DIR/sdf.log" || fail "the SDF step did not finish, see $TIMED_DIR/sdf.log"
step seconds_sdf $(( $(date +%s) - start ))
for file in "$TIMED_DIR/demod.v" "$TIMED_DIR/demod.typ.sdf" "$TIMED_DIR/probe_targets.txt" "$TIMED_DIR/liberty.txt"; do
    [ -s "$file" ] || fail "the SDF step wrote no $file"
done
$PYTHON scripts/timed_probe.py arcs --targets "$TIMED_DIR/probe_targets.txt" --sdf "$TIMED_DIR/demod.typ.sdf" \
    || fail "no clock-to-output arc of the probe's macro in the SDF"
for file in $(cat "$TIMED_DIR/models.txt") "$TIMED_DIR/demod.v"; do
    [ -f "$file" ] || fail "no file $file for the simulator"
done
{ cat "$TIMED_DIR/models.txt"; echo "$TIMED_DIR/demod.v"; cat "$TIMED_DIR/bench.txt"; } > "$TIMED_DIR/files.f"

# $1 run (timed, zero, timed133 or zero133), $2 the simulator's command
run_sim() {
    local run=$1 command=$2
    local log=$TIMED_DIR/$run.log dump=$TIMED_DIR/$run.vcd
    rm -f "$dump" "$TIMED_DIR/$run.violations.tsv"
    start=$(date +%s)
    timeout "$TIMED_SECONDS" $command > "$log" 2>&1
    local status=$?
    step "seconds_sim_$run" $(( $(date +%s) - start ))
    [ "$status" -eq 124 ] && fail "the $run run stopped after $TIMED_SECONDS s, see $log"
    [ "$status" -ne 0 ] && fail "the $run run ended with status $status, see $log"
    [ -s "$dump" ] || fail "the $run run wrote no dump $dump"
    step "dump_bytes_$run" "$(stat -c %s "$dump")"
    if [ "${run#timed}" != "$run" ]; then
        $SIM_SUMMARY --log "$log" --violations "$TIMED_DIR/$run.violations.tsv" --timed --out "$TIMED_DIR/$run.summary.txt" \
            || fail "cannot read the simulator's account of the $run run"
    else
        $SIM_SUMMARY --log "$log" --out "$TIMED_DIR/$run.summary.txt" || fail "cannot read the simulator's account of the $run run"
    fi
    # The probe reads the timed dump beside the power engine.
    local extract_pid=""
    start=$(date +%s)
    if [ "$run" = timed ]; then
        $PYTHON scripts/timed_probe.py extract --targets "$TIMED_DIR/probe_targets.txt" --dump "$dump" --bench "$BENCH_TOP" \
            --out "$TIMED_DIR/probe_changes.json" > "$TIMED_DIR/probe_extract.log" 2>&1 &
        extract_pid=$!
    fi
    # The streaming window of the grade's own run is read beside the whole run.
    local window_pid=""
    if [ "$run" = timed ] || [ "$run" = zero ]; then
        TIMED_ACTIVITY=$dump TIMED_VCD_SCOPE=${TIMED_SCOPE//./\/} TIMED_OUT=$TIMED_DIR/$run.window \
            TIMED_WINDOW_PS="$TIMED_WINDOW_PS" $PNR scripts/timed_power.tcl > "$TIMED_DIR/$run.window.power.log" 2>&1 &
        window_pid=$!
    fi
    # The clock pins take their activity from the constraints' clock, so the
    # slower grade's runs are read at its own period.
    local period=$TIMED_PERIOD
    [ "${run%133}" != "$run" ] && period=$TIMED_INFO_PERIOD
    TIMED_ACTIVITY=$dump TIMED_VCD_SCOPE=${TIMED_SCOPE//./\/} TIMED_OUT=$TIMED_DIR/$run TIMED_WINDOW_PS= TIMED_PERIOD=$period \
        $PNR scripts/timed_power.tcl > "$TIMED_DIR/$run.power.log" 2>&1
    local power=$?
    if [ -n "$window_pid" ]; then
        wait "$window_pid" || { rm -f "$dump"; fail "the window's power step of the $run run failed, see $TIMED_DIR/$run.window.power.log"; }
    fi
    step "seconds_power_$run" $(( $(date +%s) - start ))
    local probe=0
    if [ -n "$extract_pid" ]; then
        wait "$extract_pid" || fail "cannot read the probe's signals from $dump, see $TIMED_DIR/probe_extract.log"
        step seconds_probe $(( $(date +%s) - start ))
        $PYTHON scripts/timed_probe.py check --targets "$TIMED_DIR/probe_targets.txt" --changes "$TIMED_DIR/probe_changes.json" \
            --bench "$BENCH_TOP" > "$TIMED_DIR/probe.txt" 2>&1
        probe=$?
        cat "$TIMED_DIR/probe.txt"
    fi
    [ "${TIMED_KEEP_DUMPS:-0}" = 1 ] || rm -f "$dump"
    [ "$power" -eq 0 ] || { tail -5 "$TIMED_DIR/$run.power.log"; fail "the power step of the $run run failed, see $TIMED_DIR/$run.power.log"; }
    grep "^timed_power: " "$TIMED_DIR/$run.power.log"
    if [ "$run" = timed ] && [ "$probe" -ne 0 ]; then
        fail "the timed run's probe failed, see $TIMED_DIR/probe.txt"
    fi
    return 0
}

# The zero-delay run goes beside the timed one, and the runs at the slower
# grade's period beside both, as information.
: "${SIM_TIMED133_RUN:?}" "${SIM_ZERO133_RUN:?}" "${TIMED_WINDOW_PS:?}" "${TIMED_INFO_PERIOD:?}" "${TIMED_PERIOD:?}"
run_sim zero "$SIM_ZERO_RUN" > "$TIMED_DIR/zero.run.log" 2>&1 &
zero_pid=$!
( run_sim zero133 "$SIM_ZERO133_RUN" && run_sim timed133 "$SIM_TIMED133_RUN" ) > "$TIMED_DIR/slow_grade.run.log" 2>&1 &
slow_pid=$!
run_sim timed "$SIM_TIMED_RUN"
wait "$zero_pid" || { cat "$TIMED_DIR/zero.run.log"; fail "the zero-delay run failed"; }
cat "$TIMED_DIR/zero.run.log"
wait "$slow_pid" || { cat "$TIMED_DIR/slow_grade.run.log"; fail "the runs at the slower grade's period failed"; }
cat "$TIMED_DIR/slow_grade.run.log"
echo "timed_power: runs done, times and dump sizes in $record"
