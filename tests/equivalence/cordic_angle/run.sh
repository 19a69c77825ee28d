#!/bin/bash
set -uo pipefail

mode=${1:-}
here=tests/equivalence/cordic_angle
out=${CORDIC_ANGLE_EQ_DIR:-build/equivalence/cordic_angle}
release=${EQ_RELEASE:-2fe305d}
limit=${EQ_TIMEOUT:-1800}

case $mode in
    proof) name=cordic_angle_equivalence ;;
    fault) name=test_cordic_angle_equivalence ;;
    *) echo "usage: $0 proof|fault" >&2; exit 2 ;;
esac

fail() {
    echo "$name: FAIL $*"
    exit 1
}

for tool in git sby yosys yosys-smtbmc yices-smt2 timeout; do
    command -v "$tool" > /dev/null || fail "no $tool on PATH"
done
git rev-parse --verify --quiet "$release^{commit}" > /dev/null \
    || fail "no commit $release in git"

work=$out/$mode
rm -rf "$work" && mkdir -p "$work" || fail "cannot make $work"
cp "$here/cordic_angle.sby" "$here/cordic_angle_miter.sv" tests/equivalence/cic_comb/clock_gate_cell.sv \
    rtl/demod_clock_gate.sv "$work/" || fail "cannot copy the sources"

# RELEASE UNIT
git show "$release:rtl/demod_cordic.sv" > "$work/release.sv" 2> "$work/git.log" \
    || fail "git show $release:rtl/demod_cordic.sv: $(head -1 "$work/git.log")"
sed 's/^module demod_cordic #($/module demod_cordic_old #(/' "$work/release.sv" > "$work/demod_cordic_old.sv"
[ "$(grep -c '^module ' "$work/demod_cordic_old.sv")" -eq 1 ] \
    && grep -q '^module demod_cordic_old #($' "$work/demod_cordic_old.sv" \
    || fail "the unit of $release was not renamed to demod_cordic_old"

# UNIT UNDER PROOF
# The planted fault steers the angle step of iteration 2 by the direction
# flop of iteration 1 instead of the sign of its own y register. It sits in
# stage 2, so that the base case reaches it in a few steps.
cp rtl/demod_cordic.sv "$work/demod_cordic.sv" || fail "no rtl/demod_cordic.sv"
fault="iteration 2's angle step steered by iteration 1's direction flop"
if [ "$mode" = fault ]; then
    sed -i 's/signed_step(step, angle_negative));$/signed_step(step, step == 2 ? direction[step - 1] : angle_negative));/' \
        "$work/demod_cordic.sv"
    changed=$(diff rtl/demod_cordic.sv "$work/demod_cordic.sv" | grep -c '^>')
    [ "$changed" -eq 1 ] || fail "the planted fault did not apply to rtl/demod_cordic.sv ($changed lines changed)"
fi

# PROOF
# The real run also covers a phase other than zero, so that the proof is
# not vacuous.
tasks=fault
[ "$mode" = proof ] && tasks="prove cover"
start=$(date +%s)
(cd "$work" && timeout "$limit" sby -j 4 -f cordic_angle.sby $tasks) > "$work/sby.log" 2>&1
rc=$?
seconds=$(( $(date +%s) - start ))
[ "$rc" -eq 124 ] && fail "no answer within $limit s (timed out), see $work/sby.log"

done_line() {
    grep -ho "DONE ([A-Z]*, rc=[0-9]*)" "$work/cordic_angle_$1/logfile.txt" 2> /dev/null | tail -1
}
first_failure() {
    grep -ho "failed assertion .*" "$work/cordic_angle_$1/logfile.txt" 2> /dev/null | head -1 | sed 's/.* at //'
}
prove_done=$(done_line prove)

if [ "$mode" = fault ]; then
    trace=$work/cordic_angle_fault/engine_0/trace.vcd
    failed=$(first_failure fault)
    fault_done=$(done_line fault)
    if [ "$fault_done" = "DONE (FAIL, rc=2)" ] && [ -f "$trace" ] && [ -n "$failed" ]; then
        line=$(echo "$failed" | sed -n 's/^cordic_angle_miter.sv:\([0-9]*\)\..*/\1/p')
        check=$(sed -n "${line:-0}p" "$here/cordic_angle_miter.sv" 2> /dev/null | sed 's/^ *//')
        echo "$name: PASS the planted fault ($fault) fails the proof in ${seconds} s, at $failed ${check:+($check)}, trace $trace"
        exit 0
    fi
    fail "the planted fault ($fault) was not caught: ${fault_done:-no verdict}, sby exit $rc, see $work/sby.log"
fi

cover_done=$(done_line cover)
if [ "$rc" -ne 0 ] || [ "$prove_done" != "DONE (PASS, rc=0)" ] || [ "$cover_done" != "DONE (PASS, rc=0)" ]; then
    failed=$(first_failure prove)
    fail "proof ${prove_done:-no verdict}${failed:+ at $failed}, reach ${cover_done:-no verdict}, sby exit $rc, see $work/sby.log"
fi
grep -q "successful proof by k-induction" "$work/cordic_angle_prove/logfile.txt" \
    || fail "no k-induction proof in $work/cordic_angle_prove/logfile.txt"
depth=$(sed -n 's/^ *depth \([0-9]*\)$/\1/p' "$work/cordic_angle_prove/config.sby" | head -1)
steps=$(grep -c "engine_0.induction: .*Trying induction in step" "$work/cordic_angle_prove/logfile.txt")
echo "$name: PASS unbounded, smtbmc yices k-induction closed in $steps of $depth steps (base case $depth steps), a phase reached, ${seconds} s"
