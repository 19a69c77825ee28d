#!/bin/bash
set -uo pipefail

mode=${1:-}
here=tests/equivalence/norm_control
out=${NORM_EQ_DIR:-build/equivalence/norm_control}
release=${NORM_RELEASE:-029659f}
limit=${NORM_EQ_TIMEOUT:-1800}

case $mode in
    proof) name=norm_equivalence ;;
    fault) name=test_norm_equivalence ;;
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
gates=$(cat rtl/demod_norm_control.sv rtl/demod_norm_slice.sv | grep -c '^ *demod_clock_gate ')
shift_gate=$(grep -c '^ *demod_clock_gate u_shift_gate ($' rtl/demod_norm_control.sv)
[ "$gates" -eq 1 ] && [ "$shift_gate" -eq 1 ] \
    || fail "the open gate model stands for u_shift_gate alone, but the units under proof hold $gates clock gates"

work=$out/$mode
rm -rf "$work" && mkdir -p "$work" || fail "cannot make $work"
cp "$here/norm_control.sby" "$here/norm_control_miter.sv" tests/equivalence/norm_shift_gate/open_clock_gate.sv rtl/demod_norm_control.sv rtl/demod_norm_slice.sv "$work/" \
    || fail "cannot copy the sources"

# RELEASE SLICE
git show "$release:rtl/demod_norm_slice.sv" > "$work/release.sv" 2> "$work/git.log" \
    || fail "git show $release:rtl/demod_norm_slice.sv: $(head -1 "$work/git.log")"
sed 's/^module demod_norm_slice #($/module demod_norm_slice_old #(/' "$work/release.sv" > "$work/demod_norm_slice_old.sv"
[ "$(grep -c '^module ' "$work/demod_norm_slice_old.sv")" -eq 1 ] \
    && grep -q '^module demod_norm_slice_old #($' "$work/demod_norm_slice_old.sv" \
    || fail "the slice of $release was not renamed to demod_norm_slice_old"

# PLANTED FAULT
# The control's two held selects trade places.
if [ "$mode" = fault ]; then
    sed -i -e 's/^\( *\)select_held_1 <= match_update && !match_next;$/\1select_held_2 <= match_update \&\& !match_next;/' \
        -e 's/^\( *\)select_held_2 <= match_held && !match_update && !match_next;$/\1select_held_1 <= match_held \&\& !match_update \&\& !match_next;/' \
        "$work/demod_norm_control.sv"
    changed=$(diff rtl/demod_norm_control.sv "$work/demod_norm_control.sv" | grep -c '^>')
    [ "$changed" -eq 2 ] || fail "the planted fault did not apply to rtl/demod_norm_control.sv ($changed lines changed)"
fi

# PROOF
# The fault needs only the proof. The real run also checks that the bypass
# selects and results are reached, so that the proof is not vacuous.
tasks=prove
[ "$mode" = proof ] && tasks="prove cover"
start=$(date +%s)
(cd "$work" && timeout "$limit" sby -j 4 -f norm_control.sby $tasks) > "$work/sby.log" 2>&1
rc=$?
seconds=$(( $(date +%s) - start ))
[ "$rc" -eq 124 ] && fail "no answer within $limit s (timed out), see $work/sby.log"

done_line() {
    grep -ho "DONE ([A-Z]*, rc=[0-9]*)" "$work/norm_control_$1/logfile.txt" 2> /dev/null | tail -1
}
prove_done=$(done_line prove)
failed=$(grep -ho "failed assertion .*" "$work/norm_control_prove/logfile.txt" 2> /dev/null | head -1 | sed 's/.* at //')

if [ "$mode" = fault ]; then
    trace=$work/norm_control_prove/engine_0/trace.vcd
    if [ "$prove_done" = "DONE (FAIL, rc=2)" ] && [ -f "$trace" ] && [ -n "$failed" ]; then
        line=$(echo "$failed" | sed -n 's/^norm_control_miter.sv:\([0-9]*\)\..*/\1/p')
        check=$(sed -n "${line:-0}p" "$here/norm_control_miter.sv" 2> /dev/null | sed 's/^ *//')
        echo "$name: PASS the planted fault (select_held_1 and select_held_2 swapped in the control) fails the proof in ${seconds} s, at $failed ${check:+($check)}, trace $trace"
        exit 0
    fi
    fail "the planted fault was not caught: ${prove_done:-no verdict}, sby exit $rc, see $work/sby.log"
fi

cover_done=$(done_line cover)
if [ "$rc" -ne 0 ] || [ "$prove_done" != "DONE (PASS, rc=0)" ] || [ "$cover_done" != "DONE (PASS, rc=0)" ]; then
    fail "proof ${prove_done:-no verdict}${failed:+ at $failed}, reach ${cover_done:-no verdict}, sby exit $rc, see $work/sby.log"
fi
grep -q "successful proof by k-induction" "$work/norm_control_prove/logfile.txt" \
    || fail "no k-induction proof in $work/norm_control_prove/logfile.txt"
depth=$(sed -n 's/^ *depth \([0-9]*\)$/\1/p' "$work/norm_control_prove/config.sby" | head -1)
steps=$(grep -c "engine_0.induction: .*Trying induction in step" "$work/norm_control_prove/logfile.txt")
covers=$(grep -c "summary: *reached cover statement" "$work/norm_control_cover/logfile.txt")
[ "$covers" -eq 4 ] || fail "$covers of 4 reach checks reached, see $work/norm_control_cover/logfile.txt"
echo "$name: PASS unbounded, smtbmc z3 k-induction closed in $steps of $depth steps (base case $depth steps), bypass selects and results reached, ${seconds} s"
