#!/bin/bash
set -uo pipefail

mode=${1:-}
here=tests/equivalence/norm_dither
out=${NORM_DITHER_EQ_DIR:-build/equivalence/norm_dither}
release=${NORM_DITHER_RELEASE:-2fe305d}
limit=${NORM_DITHER_EQ_TIMEOUT:-1800}

case $mode in
    proof) name=norm_dither_equivalence ;;
    fault) name=test_norm_dither_equivalence ;;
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

# The open gate model stands in for the control's shift gate alone, which
# make norm-shift-gate proves to change no value.
gates=$(cat rtl/demod_norm_control.sv | grep -c '^ *demod_clock_gate ')
shift_gate=$(grep -c '^ *demod_clock_gate u_shift_gate ($' rtl/demod_norm_control.sv)
[ "$gates" -eq 1 ] && [ "$shift_gate" -eq 1 ] \
    || fail "the open gate model stands for u_shift_gate alone, but the units under proof hold $gates clock gates"

work=$out/$mode
rm -rf "$work" && mkdir -p "$work" || fail "cannot make $work"
cp "$here/norm_dither.sby" "$here/norm_dither_miter.sv" tests/equivalence/norm_shift_gate/open_clock_gate.sv rtl/demod_norm_control.sv "$work/" \
    || fail "cannot copy the sources"

# RELEASE CONTROL
git show "$release:rtl/demod_norm_control.sv" > "$work/release.sv" 2> "$work/git.log" \
    || fail "git show $release:rtl/demod_norm_control.sv: $(head -1 "$work/git.log")"
sed 's/^module demod_norm_control #($/module demod_norm_control_old #(/' "$work/release.sv" > "$work/demod_norm_control_old.sv"
[ "$(grep -c '^module ' "$work/demod_norm_control_old.sv")" -eq 1 ] \
    && grep -q '^module demod_norm_control_old #($' "$work/demod_norm_control_old.sv" \
    || fail "the control of $release was not renamed to demod_norm_control_old"

# PLANTED FAULT
# The trailing generator steps a stage late, as a sample leaves cycle 6.
if [ "$mode" = fault ]; then
    sed -i 's/^\( *\)end else if (valid\[4\]) begin$/\1end else if (valid[5]) begin/' "$work/demod_norm_control.sv"
    changed=$(diff rtl/demod_norm_control.sv "$work/demod_norm_control.sv" | grep -c '^>')
    [ "$changed" -eq 1 ] || fail "the planted fault did not apply to rtl/demod_norm_control.sv ($changed lines changed)"
fi

# PROOF
# The fault needs only the proof. The real run also checks that targets are
# taken behind a bubble, back to back, after a shift change and after a reset
# in traffic, so that the proof is not vacuous.
tasks=prove
[ "$mode" = proof ] && tasks="prove cover"
start=$(date +%s)
(cd "$work" && timeout "$limit" sby -j 4 -f norm_dither.sby $tasks) > "$work/sby.log" 2>&1
rc=$?
seconds=$(( $(date +%s) - start ))
[ "$rc" -eq 124 ] && fail "no answer within $limit s (timed out), see $work/sby.log"

done_line() {
    grep -ho "DONE ([A-Z]*, rc=[0-9]*)" "$work/norm_dither_$1/logfile.txt" 2> /dev/null | tail -1
}
prove_done=$(done_line prove)
failed=$(grep -ho "failed assertion .*" "$work/norm_dither_prove/logfile.txt" 2> /dev/null | head -1 | sed 's/.* at //')

if [ "$mode" = fault ]; then
    trace=$work/norm_dither_prove/engine_0/trace.vcd
    if [ "$prove_done" = "DONE (FAIL, rc=2)" ] && [ -f "$trace" ] && [ -n "$failed" ]; then
        line=$(echo "$failed" | sed -n 's/^norm_dither_miter.sv:\([0-9]*\)\..*/\1/p')
        check=$(sed -n "${line:-0}p" "$here/norm_dither_miter.sv" 2> /dev/null | sed 's/^ *//')
        echo "$name: PASS the planted fault (trailing generator stepping on valid[5]) fails the proof in ${seconds} s, at $failed ${check:+($check)}, trace $trace"
        exit 0
    fi
    fail "the planted fault was not caught: ${prove_done:-no verdict}, sby exit $rc, see $work/sby.log"
fi

cover_done=$(done_line cover)
if [ "$rc" -ne 0 ] || [ "$prove_done" != "DONE (PASS, rc=0)" ] || [ "$cover_done" != "DONE (PASS, rc=0)" ]; then
    fail "proof ${prove_done:-no verdict}${failed:+ at $failed}, reach ${cover_done:-no verdict}, sby exit $rc, see $work/sby.log"
fi
grep -q "successful proof by k-induction" "$work/norm_dither_prove/logfile.txt" \
    || fail "no k-induction proof in $work/norm_dither_prove/logfile.txt"
depth=$(sed -n 's/^ *depth \([0-9]*\)$/\1/p' "$work/norm_dither_prove/config.sby" | head -1)
steps=$(grep -c "engine_0.induction: .*Trying induction in step" "$work/norm_dither_prove/logfile.txt")
covers=$(grep -c "summary: *reached cover statement" "$work/norm_dither_cover/logfile.txt")
[ "$covers" -eq 4 ] || fail "$covers of 4 reach checks reached, see $work/norm_dither_cover/logfile.txt"
echo "$name: PASS unbounded, smtbmc z3 k-induction closed in $steps of $depth steps (base case $depth steps), targets reached behind a bubble, back to back, after a shift change and after a reset in traffic, ${seconds} s"
