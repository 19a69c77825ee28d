#!/bin/bash
set -uo pipefail

# The normalizer control's shift gate changes no value: the control with the
# gate, as the cell behaves, equals the control with the gate open in every
# cycle, which the other normalizer proofs take (open_clock_gate.sv).
mode=${1:-}
here=tests/equivalence/norm_shift_gate
out=${NORM_GATE_DIR:-build/equivalence/norm_shift_gate}
limit=${NORM_GATE_TIMEOUT:-1800}

case $mode in
    proof) name=norm_shift_gate ;;
    fault) name=test_norm_shift_gate ;;
    *) echo "usage: $0 proof|fault" >&2; exit 2 ;;
esac

fail() {
    echo "$name: FAIL $*"
    exit 1
}

for tool in sby yosys yosys-smtbmc z3 timeout; do
    command -v "$tool" > /dev/null || fail "no $tool on PATH"
done

work=$out/$mode
rm -rf "$work" && mkdir -p "$work" || fail "cannot make $work"
cp "$here/norm_shift_gate.sby" "$here/norm_shift_gate_miter.sv" tests/equivalence/cic_comb/clock_gate_cell.sv \
    rtl/demod_clock_gate.sv rtl/demod_norm_control.sv "$work/" || fail "cannot copy the sources"

# OPEN COPY
# The control again, renamed, with its gate taken by the open model, itself
# renamed so that both gates stand in one design.
sed 's/^module demod_clock_gate ($/module open_clock_gate (/' "$here/open_clock_gate.sv" > "$work/open_clock_gate.sv"
grep -q '^module open_clock_gate ($' "$work/open_clock_gate.sv" || fail "the open gate model was not renamed"
sed -e 's/^module demod_norm_control #($/module demod_norm_control_open #(/' \
    -e 's/^\( *\)demod_clock_gate u_shift_gate ($/\1open_clock_gate u_shift_gate (/' \
    rtl/demod_norm_control.sv > "$work/demod_norm_control_open.sv"
[ "$(diff rtl/demod_norm_control.sv "$work/demod_norm_control_open.sv" | grep -c '^>')" -eq 2 ] \
    || fail "the open copy of rtl/demod_norm_control.sv was not made (module and gate renamed)"

# PLANTED FAULT
# The gated copy's enable leaves out the last register of the offset line,
# which then keeps an old shift once the registers before it hold the new one.
if [ "$mode" = fault ]; then
    sed -i 's/^\( *\)|| offset_shift != offset_shift_2$/\1/' "$work/demod_norm_control.sv"
    changed=$(diff rtl/demod_norm_control.sv "$work/demod_norm_control.sv" | grep -c '^>')
    [ "$changed" -eq 1 ] || fail "the planted fault did not apply to rtl/demod_norm_control.sv ($changed lines changed)"
fi

# PROOF
tasks=prove
[ "$mode" = proof ] && tasks="prove cover"
start=$(date +%s)
(cd "$work" && timeout "$limit" sby -f norm_shift_gate.sby $tasks) > "$work/sby.log" 2>&1
rc=$?
seconds=$(( $(date +%s) - start ))
[ "$rc" -eq 124 ] && fail "no answer within $limit s (timed out), see $work/sby.log"

done_line() {
    grep -ho "DONE ([A-Z]*, rc=[0-9]*)" "$work/norm_shift_gate_$1/logfile.txt" 2> /dev/null | tail -1
}
prove_done=$(done_line prove)
failed=$(grep -ho "failed assertion .*" "$work/norm_shift_gate_prove/logfile.txt" 2> /dev/null | head -1 | sed 's/.* at //')

if [ "$mode" = fault ]; then
    trace=$work/norm_shift_gate_prove/engine_0/trace.vcd
    if [ "$prove_done" = "DONE (FAIL, rc=2)" ] && [ -f "$trace" ] && [ -n "$failed" ]; then
        line=$(echo "$failed" | sed -n 's/^norm_shift_gate_miter.sv:\([0-9]*\)\..*/\1/p')
        check=$(sed -n "${line:-0}p" "$here/norm_shift_gate_miter.sv" 2> /dev/null | sed 's/^ *//')
        echo "$name: PASS the planted fault (the gate's enable without the last offset register) fails the proof in ${seconds} s, at $failed ${check:+($check)}, trace $trace"
        exit 0
    fi
    fail "the planted fault was not caught: ${prove_done:-no verdict}, sby exit $rc, see $work/sby.log"
fi

cover_done=$(done_line cover)
if [ "$rc" -ne 0 ] || [ "$prove_done" != "DONE (PASS, rc=0)" ] || [ "$cover_done" != "DONE (PASS, rc=0)" ]; then
    fail "proof ${prove_done:-no verdict}${failed:+ at $failed}, reach ${cover_done:-no verdict}, sby exit $rc, see $work/sby.log"
fi
grep -q "successful proof by k-induction" "$work/norm_shift_gate_prove/logfile.txt" \
    || fail "no k-induction proof in $work/norm_shift_gate_prove/logfile.txt"
depth=$(sed -n 's/^ *depth \([0-9]*\)$/\1/p' "$work/norm_shift_gate_prove/config.sby" | head -1)
steps=$(grep -c "engine_0.induction: .*Trying induction in step" "$work/norm_shift_gate_prove/logfile.txt")
echo "norm_shift_gate: PASS unbounded, smtbmc z3 k-induction closed in $steps of $depth steps (base case $depth steps), a new shift reached through the gate and the gate closed again, ${seconds} s"
