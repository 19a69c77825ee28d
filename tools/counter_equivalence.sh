#!/bin/bash
set -uo pipefail

mode=${1:-}
out=${COUNTER_NETLIST_DIR:-build/unit_equivalence/event_counters}
release=${COUNTER_RELEASE:-029659f}
period=${CORE_PERIOD_NS:-6.667}
limit=${COUNTER_NETLIST_TIMEOUT:-900}
files="demod_clock_gate.sv demod_sync.sv demod_core_ctrl.sv"

case $mode in
    proof) name=counter_netlist_equivalence ;;
    fault) name=test_counter_netlist_equivalence ;;
    *) echo "usage: $0 proof|fault" >&2; exit 2 ;;
esac

fail() {
    echo "$name: FAIL $*"
    exit 1
}

for tool in git gatesyn eqcheck tclsh timeout; do
    command -v "$tool" > /dev/null || fail "no $tool on PATH"
done
git rev-parse --verify --quiet "$release^{commit}" > /dev/null \
    || fail "no commit $release in git"

work=$out/$mode
rm -rf "$work" && mkdir -p "$work/release" "$work/unit" "$work/run/in" || fail "cannot make $work"
start=$(date +%s)

# RELEASE UNIT
for file in $files; do
    git show "$release:rtl/$file" > "$work/release/$file" 2> "$work/git.log" \
        || fail "git show $release:rtl/$file: $(head -1 "$work/git.log")"
done

# The checker wants the same ports on both sides, so the release unit gains
# the self-test inputs, which nothing in it reads, and the clearing flag's
# status output through a register, as the unit has it.
sed -i -e 's/^\(  input  logic \[6:0\]   unit_idle,\)$/\1\n  input  logic         mbist_select,\n  input  logic         mbist_busy_next,\n  input  logic         mbist_tail,/' \
    -e 's/^\(  output logic         clearing,\)$/\1\n  output logic         status_clearing,/' \
    -e 's/^\(  assign clearing = clearing_q;\)$/\1\n\n  logic status_clearing_q;\n\n  always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) begin\n      status_clearing_q <= 1'"'"'b1;\n    end else begin\n      status_clearing_q <= clearing_q;\n    end\n  end\n\n  assign status_clearing = status_clearing_q;/' \
    "$work/release/demod_core_ctrl.sv"
added=$(git show "$release:rtl/demod_core_ctrl.sv" | diff - "$work/release/demod_core_ctrl.sv" | grep -c -e '^> *input  logic *mbist_' -e '^> *output logic *status_clearing' -e '^> *assign status_clearing' -e '^> *status_clearing_q <= ')
[ "$added" -eq 7 ] || fail "the self-test inputs and the status register were not added to the release unit ($added of 7 lines)"

# UNIT UNDER CHECK
for file in $files; do
    cp "rtl/$file" "$work/unit/$file" || fail "no rtl/$file"
done

# PLANTED FAULT
# The upper bits' gate opens one count early, at low_q == 4'hE.
if [ "$mode" = fault ]; then
    sed -i "s/^\( *\.enable *\)((events_q\[counter\] & (&low_q)) | ~rst_n),\$/\1((events_q[counter] \& (low_q == 4'hE)) | ~rst_n),/" \
        "$work/unit/demod_core_ctrl.sv"
    changed=$(diff rtl/demod_core_ctrl.sv "$work/unit/demod_core_ctrl.sv" | grep -c '^>')
    [ "$changed" -eq 1 ] || fail "the planted fault did not apply to rtl/demod_core_ctrl.sv ($changed lines changed)"
fi

# SYNTHESIS AND REFERENCE
gatesyn tools/unit_equivalence.tcl "$work/synth" demod_core_ctrl "$period" "" $(printf "$work/unit/%s " $files) \
    > "$work/synth.log" 2>&1 || fail "synthesis stopped, see $work/synth.log"
grep -q "PROOF-001\] self-check: proved" "$work/synth.log" || fail "no proved self-check in $work/synth.log"

lib=$(echo 'source flow/demod/setup.tcl; puts [lindex $corner_libs(slow) 0]' | tclsh) || fail "no cell library in flow/demod/setup.tcl"
cp "$lib" "$work/run/in/cells.lib" || fail "cannot copy $lib"
gatesyn ref --top demod_core_ctrl --lib "$lib" --findings "$work/run/in/findings.txt" -o "$work/run/in/reference.v" \
    $(printf "$work/release/%s " $files) > "$work/reference.log" 2>&1 || fail "no reference, see $work/reference.log"

cp "$work/synth/demod_core_ctrl.v" "$work/run/in/netlist.v" && cp -r "$work/synth/stages" "$work/run/in/stages" \
    && cp tools/counter_equivalence.yaml "$work/run/job.yaml" || fail "cannot copy the job's inputs"

# CHECK
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one folder below.
(cd "$(realpath "$work/run")" && timeout "$limit" eqcheck --config job.yaml) > "$work/run/run.log" 2>&1
rc=$?
seconds=$(( $(date +%s) - start ))
[ "$rc" -eq 124 ] && fail "no answer within $limit s (timed out), see $work/run/run.log"
verdict=$(grep -ho "Verdict: .*" "$work/run/run.log" | tail -1)
[ -n "$verdict" ] || fail "no verdict, exit $rc, see $work/run/run.log"

if [ "$mode" = fault ]; then
    point=$(grep -ho "Found difference for PO: [^ ]*" "$work/run/run.log" | head -1 | sed 's/.*PO: //')
    if [ "$rc" -eq 1 ] && [[ $verdict == "Verdict: NOT-EQUIVALENT (exit 1)"* ]] && [ -n "$point" ]; then
        echo "$name: PASS the planted fault (upper counter gate on low_q == 4'hE) is found not equivalent in ${seconds} s, first at $point"
        exit 0
    fi
    fail "the planted fault was not caught: ${verdict}, see $work/run/run.log"
fi

[ "$rc" -eq 0 ] && [[ $verdict == "Verdict: EQUIVALENT (exit 0)"* ]] || fail "${verdict}, see $work/run/run.log"
echo "$name: PASS netlist of the unit equal to release $release's RTL with scan_en low, the self-test inputs idle, the run started from a core reset and the reset's release taken as settled at the clock edge, ${seconds} s"
