#!/bin/bash
set -uo pipefail

mode=${1:-}
here=tests/equivalence/cic_comb
out=${CIC_EQ_DIR:-build/equivalence/cic_comb}
mainline=${CIC_MAINLINE:-3b335df}
limit=${CIC_EQ_TIMEOUT:-1800}

# The mainline unit comes from git at run time, renamed.
case $mode in
    proof) name=cic_equivalence ;;
    fault) name=test_cic_equivalence ;;
    *) echo "usage: $0 proof|fault" >&2; exit 2 ;;
esac

fail() {
    echo "$name: FAIL $*"
    exit 1
}

for tool in git sby yosys yosys-smtbmc z3 timeout; do
    command -v "$tool" > /dev/null || fail "no $tool on PATH"
done
git rev-parse --verify --quiet "$mainline^{commit}" > /dev/null \
    || fail "no commit $mainline in git"

work=$out/$mode
rm -rf "$work" && mkdir -p "$work" || fail "cannot make $work"
cp "$here/cic_comb.sby" "$here/cic_comb_miter.sv" "$here/clock_gate_cell.sv" rtl/demod_clock_gate.sv "$work/" \
    || fail "cannot copy the sources"

# MAINLINE UNIT
git show "$mainline:rtl/demod_cic.sv" > "$work/mainline.sv" 2> "$work/git.log" \
    || fail "git show $mainline:rtl/demod_cic.sv: $(head -1 "$work/git.log")"
sed 's/^module demod_cic (/module demod_cic_old (/' "$work/mainline.sv" > "$work/demod_cic_old.sv"
[ "$(grep -c '^module ' "$work/demod_cic_old.sv")" -eq 1 ] \
    && grep -q '^module demod_cic_old ($' "$work/demod_cic_old.sv" \
    || fail "the mainline unit of $mainline was not renamed to demod_cic_old"

# UNIT UNDER PROOF
cp rtl/demod_cic.sv "$work/demod_cic.sv" || fail "no rtl/demod_cic.sv"
if [ "$mode" = fault ]; then
    sed -i "s/^\(  assign comb_y = .*\) + 32'd1;\$/\1;/" "$work/demod_cic.sv"
    changed=$(diff rtl/demod_cic.sv "$work/demod_cic.sv" | grep -c '^>')
    [ "$changed" -eq 1 ] || fail "the planted fault did not apply to rtl/demod_cic.sv ($changed lines changed)"
fi

# PROOF
# The fault needs only the proof; the real run also checks that results and
# comb writes are reached, so that the proof is not vacuous.
tasks=prove
[ "$mode" = proof ] && tasks="prove cover"
start=$(date +%s)
(cd "$work" && timeout "$limit" sby -f cic_comb.sby $tasks) > "$work/sby.log" 2>&1
rc=$?
seconds=$(( $(date +%s) - start ))
[ "$rc" -eq 124 ] && fail "no answer within $limit s (timed out), see $work/sby.log"

done_line() {
    grep -ho "DONE ([A-Z]*, rc=[0-9]*)" "$work/cic_comb_$1/logfile.txt" 2> /dev/null | tail -1
}
prove_done=$(done_line prove)

if [ "$mode" = fault ]; then
    trace=$work/cic_comb_prove/engine_0/trace.vcd
    failed=$(grep -ho "failed assertion .*" "$work/cic_comb_prove/logfile.txt" 2> /dev/null | head -1 | sed 's/.* at //')
    if [ "$prove_done" = "DONE (FAIL, rc=2)" ] && [ -f "$trace" ] && [ -n "$failed" ]; then
        line=$(echo "$failed" | sed -n 's/^cic_comb_miter.sv:\([0-9]*\)\..*/\1/p')
        check=$(sed -n "${line:-0}p" "$here/cic_comb_miter.sv" 2> /dev/null | sed 's/^ *//')
        echo "$name: PASS the planted fault (comb_y without + 32'd1) fails the proof in ${seconds} s, at $failed ${check:+($check)}, trace $trace"
        exit 0
    fi
    fail "the planted fault was not caught: ${prove_done:-no verdict}, sby exit $rc, see $work/sby.log"
fi

cover_done=$(done_line cover)
if [ "$rc" -ne 0 ] || [ "$prove_done" != "DONE (PASS, rc=0)" ] || [ "$cover_done" != "DONE (PASS, rc=0)" ]; then
    failed=$(grep -ho "failed assertion .*" "$work/cic_comb_prove/logfile.txt" 2> /dev/null | head -1 | sed 's/.* at //')
    fail "proof ${prove_done:-no verdict}${failed:+ at $failed}, reach ${cover_done:-no verdict}, sby exit $rc, see $work/sby.log"
fi
grep -q "successful proof by k-induction" "$work/cic_comb_prove/logfile.txt" \
    || fail "no k-induction proof in $work/cic_comb_prove/logfile.txt"
depth=$(sed -n 's/^ *depth \([0-9]*\)$/\1/p' "$work/cic_comb_prove/config.sby" | head -1)
steps=$(grep -c "engine_0.induction: .*Trying induction in step" "$work/cic_comb_prove/logfile.txt")
echo "cic_equivalence: PASS unbounded, smtbmc z3 k-induction closed in $steps of $depth steps (base case $depth steps), results reached, ${seconds} s"
