#!/bin/bash
set -uo pipefail

mode=${1:-}
here=tests/equivalence/event_counters
out=${COUNTER_EQ_DIR:-build/equivalence/event_counters}
release=${COUNTER_RELEASE:-029659f}
limit=${COUNTER_EQ_TIMEOUT:-1800}

case $mode in
    proof) name=counter_equivalence ;;
    fault) name=test_counter_equivalence ;;
    *) echo "usage: $0 proof|fault" >&2; exit 2 ;;
esac

fail() {
    echo "$name: FAIL $*"
    exit 1
}

for tool in git sby yosys yosys-smtbmc z3 timeout; do
    command -v "$tool" > /dev/null || fail "no $tool on PATH"
done
git rev-parse --verify --quiet "$release^{commit}" > /dev/null \
    || fail "no commit $release in git"

work=$out/$mode
rm -rf "$work" && mkdir -p "$work" || fail "cannot make $work"
cp "$here/event_counters.sby" "$here/event_counters_miter.sv" tests/equivalence/cic_comb/clock_gate_cell.sv \
    rtl/demod_clock_gate.sv rtl/demod_sync.sv rtl/demod_core_ctrl.sv "$work/" \
    || fail "cannot copy the sources"

# RELEASE UNIT
git show "$release:rtl/demod_core_ctrl.sv" > "$work/release.sv" 2> "$work/git.log" \
    || fail "git show $release:rtl/demod_core_ctrl.sv: $(head -1 "$work/git.log")"
sed 's/^module demod_core_ctrl ($/module demod_core_ctrl_old (/' "$work/release.sv" > "$work/demod_core_ctrl_old.sv"
[ "$(grep -c '^module ' "$work/demod_core_ctrl_old.sv")" -eq 1 ] \
    && grep -q '^module demod_core_ctrl_old ($' "$work/demod_core_ctrl_old.sv" \
    || fail "the core control of $release was not renamed to demod_core_ctrl_old"

# PLANTED FAULT
# The upper bits' gate opens one count early, at low_q == 4'hE.
if [ "$mode" = fault ]; then
    sed -i "s/^\( *\.enable *\)((events_q\[counter\] & (&low_q)) | ~rst_n),\$/\1((events_q[counter] \& (low_q == 4'hE)) | ~rst_n),/" \
        "$work/demod_core_ctrl.sv"
    changed=$(diff rtl/demod_core_ctrl.sv "$work/demod_core_ctrl.sv" | grep -c '^>')
    [ "$changed" -eq 1 ] || fail "the planted fault did not apply to rtl/demod_core_ctrl.sv ($changed lines changed)"
fi

# PROOF
# The fault needs only the proof. The real run also checks that a snapshot
# after a reset and a counter wrap are reached, so that the proof is not
# vacuous.
tasks=prove
[ "$mode" = proof ] && tasks="prove cover"
start=$(date +%s)
(cd "$work" && timeout "$limit" sby -j 4 -f event_counters.sby $tasks) > "$work/sby.log" 2>&1
rc=$?
seconds=$(( $(date +%s) - start ))
[ "$rc" -eq 124 ] && fail "no answer within $limit s (timed out), see $work/sby.log"

done_line() {
    grep -ho "DONE ([A-Z]*, rc=[0-9]*)" "$work/event_counters_$1/logfile.txt" 2> /dev/null | tail -1
}
prove_done=$(done_line prove)
failed=$(grep -ho "failed assertion .*" "$work/event_counters_prove/logfile.txt" 2> /dev/null | head -1 | sed 's/.* at //')

if [ "$mode" = fault ]; then
    trace=$work/event_counters_prove/engine_0/trace.vcd
    if [ "$prove_done" = "DONE (FAIL, rc=2)" ] && [ -f "$trace" ] && [ -n "$failed" ]; then
        line=$(echo "$failed" | sed -n 's/^event_counters_miter.sv:\([0-9]*\)\..*/\1/p')
        check=$(sed -n "${line:-0}p" "$here/event_counters_miter.sv" 2> /dev/null | sed 's/^ *//')
        echo "$name: PASS the planted fault (upper counter gate on low_q == 4'hE) fails the proof in ${seconds} s, at $failed ${check:+($check)}, trace $trace"
        exit 0
    fi
    fail "the planted fault was not caught: ${prove_done:-no verdict}, sby exit $rc, see $work/sby.log"
fi

cover_done=$(done_line cover)
if [ "$rc" -ne 0 ] || [ "$prove_done" != "DONE (PASS, rc=0)" ] || [ "$cover_done" != "DONE (PASS, rc=0)" ]; then
    fail "proof ${prove_done:-no verdict}${failed:+ at $failed}, reach ${cover_done:-no verdict}, sby exit $rc, see $work/sby.log"
fi
grep -q "successful proof by k-induction" "$work/event_counters_prove/logfile.txt" \
    || fail "no k-induction proof in $work/event_counters_prove/logfile.txt"
depth=$(sed -n 's/^ *depth \([0-9]*\)$/\1/p' "$work/event_counters_prove/config.sby" | head -1)
steps=$(grep -c "engine_0.induction: .*Trying induction in step" "$work/event_counters_prove/logfile.txt")
covers=$(grep -c "summary: *reached cover statement" "$work/event_counters_cover/logfile.txt")
[ "$covers" -eq 2 ] || fail "$covers of 2 reach checks reached, see $work/event_counters_cover/logfile.txt"
echo "$name: PASS unbounded with scan_en low, the self-test inputs idle and the owed-clear flag at 0, smtbmc z3 k-induction closed in $steps of $depth steps (base case $depth steps), snapshot and counter wrap reached, ${seconds} s"
