#!/bin/bash
set -uo pipefail
: "${BUILD:?}" "${PNR:?}"
stage=${STAGE:-scan_stitch}
good=$BUILD/$stage/demod.def
faults=$BUILD/check_floorplan_faults/$stage
mkdir -p "$faults"
if [ "$stage" = final ]; then
    export CHECK_STAGE=final
fi

GOOD_DEF=$good FAULT_DIR=$faults $PNR tests/cases/check_floorplan/faults.tcl > "$faults/faults.log" 2>&1 \
    || { tail -20 "$faults/faults.log"; exit 1; }
GOOD_DEF=$good FAULT_DIR=$faults $PNR tests/cases/check_floorplan/claims.tcl > "$faults/claims.log" 2>&1 \
    || { tail -20 "$faults/claims.log"; exit 1; }
if [ "$stage" = final ]; then
    GOOD_DEF=$good FAULT_DIR=$faults $PNR tests/cases/check_floorplan/fill.tcl > "$faults/fill.log" 2>&1 \
        || { tail -20 "$faults/fill.log"; exit 1; }
fi

passed=0
failed=0
expect() {
    local def=$1 status=$2 line=$3 claims=${4:-} fill=${5:-}
    local name=$(basename "$def")${claims:+ with $(basename "$claims")}${fill:+ with $(basename "$fill")}
    local log=$def${claims:+.$(basename "$claims" .tsv)}${fill:+.$(basename "$fill" .txt)}.log
    CHECK_DEF=$def CHECK_SPARE_CLAIMS=$claims CHECK_FILL=$fill $PNR scripts/check_floorplan.tcl > "$log" 2>&1
    local got=$?
    if [ "$got" -eq "$status" ] && grep -q "$line" "$log"; then
        echo "pass: $name exits $got with '$line'"
        passed=$((passed + 1))
    else
        echo "FAIL: $name exits $got, wanted $status with '$line'"
        failed=$((failed + 1))
    fi
}

# Without a claims list the check prints no claims result.
no_claims() {
    local log=$1.log
    if grep -q "spare_claims" "$log"; then
        echo "FAIL: $(basename "$1") prints a spare_claims result without a claims list"
        failed=$((failed + 1))
    else
        echo "pass: $(basename "$1") prints no spare_claims result without a claims list"
        passed=$((passed + 1))
    fi
}
expect "$good" 0 "check_floorplan: all checks pass"
no_claims "$good"
expect "$faults/macro_flipped.def" 1 "FAIL: macro_orientation"
expect "$faults/cell_in_keepout.def" 1 "FAIL: keepout_instances"
expect "$faults/wire_in_keepout.def" 1 "FAIL: keepout_wires"
expect "$faults/keepout_shares.def" 1 "FAIL: keepout_blockages: .*Metal1 .*Metal5"
expect "$faults/keepout_shares.def" 1 "FAIL: keepout_instances: 1 instances"
expect "$faults/die_over_goal.def" 1 "FAIL: outline: die 1781.64 x 1187.34 um"
expect "$faults/die_aspect.def" 1 "FAIL: outline: .*aspect 1.579"
expect "$faults/utilization_over_plan.def" 1 "FAIL: utilization"
expect "$faults/pins_swapped.def" 1 "FAIL: pin_order: .*fe_valid is west 3 in the layout, west 2 in release 3.1"
expect "$faults/pins_swapped.def" 1 "check_floorplan: pin_sides: pass"
expect "$faults/east_pin_in_keepout.def" 1 "FAIL: pin_sides: 1 signal pins off their side"
expect "$faults/east_pin_in_keepout.def" 1 "check_floorplan: pin_order: pass"
expect "$faults/spare_group_moved.def" 1 "FAIL: spare_reach: .*control [0-9]* ([1-9][0-9]* out"
expect "$faults/spare_group_moved.def" 1 "FAIL: spare_buses: .*u_regs.init_q has no control group"
expect "$faults/spare_tie_overloaded.def" 1 "FAIL: spare_ties: .*spare_control_0_low_0 drives 9 pins"
expect "$faults/spare_in_chain.def" 1 "FAIL: spare_scan: .*spare_cordic_0_clk_reg SCD is not tied low"
expect "$faults/spare_gate_removed.def" 1 "FAIL: spare_kits: .*spare_cordic_1_xor2_0 missing"

# CLAIMS
# A planted change takes a nand2 and the clk register of spare_control_0,
# which its claims list names. Without the list the spares it used fail
# the tie and scan rules as before.
eco=$faults/eco.def
expect "$eco" 0 "check_floorplan: spare_claims: pass: 4 spares and 14 pins claimed" "$faults/eco_claims.tsv"
expect "$eco" 0 "check_floorplan: spare_scan: pass: [1-9][0-9]* spare registers, 1 of them claimed" "$faults/eco_claims.tsv"
expect "$eco" 1 "FAIL: spare_ties: .*spare_control_0_nand2_0 A is not on a low tie"
expect "$eco" 1 "FAIL: spare_scan: .*spare_control_0_clk_reg SCD is not tied low"
no_claims "$eco"
expect "$eco" 1 "FAIL: spare_claims: .*spare_control_0_nand2_0 B is on .*, listed on u_regs.init_q" "$faults/eco_wrong_net.tsv"
expect "$faults/eco_unclaimed.def" 1 "FAIL: spare_ties: .*spare_control_0_nor2_0 A is not on a low tie" "$faults/eco_claims.tsv"
expect "$faults/eco_unclaimed.def" 1 "FAIL: spare_claims: .*spare_control_0_nor2_0 A is not claimed" "$faults/eco_claims.tsv"
expect "$eco" 1 "FAIL: spare_claims: .*spare_control_0_nand2_0 Y on - is not listed" "$faults/eco_pin_left_out.tsv"
expect "$eco" 1 "FAIL: spare_claims: .*spare_control_0_nand2_0 has no pin C" "$faults/eco_pin_added.tsv"
expect "$eco" 1 "FAIL: spare_claims: .*spare_control_0_nand2_9 missing" "$faults/eco_spare_missing.tsv"
expect "$eco" 1 "FAIL: spare_claims: .*u_regs.init_q.* is not a spare" "$faults/eco_not_spare.tsv"
expect "$eco" 1 "FAIL: spare_claims: .*line [0-9]* unparsed" "$faults/eco_garbled.tsv"
expect "$eco" 1 "FAIL: spare_claims: .*the list claims no spare" "$faults/eco_empty.tsv"
expect "$eco" 1 "FAIL: spare_claims: .*no claims list" "$faults/absent.tsv"

# METAL FILL
# The final layout's fill list, or until the GDS step writes one, the
# planted legal list, must pass. Without a list the check prints no fill
# result.
if [ "$stage" = final ]; then
    if grep -q "keepout_fill" "$good.log"; then
        echo "FAIL: $(basename "$good") prints a keepout_fill result without a fill list"
        failed=$((failed + 1))
    else
        echo "pass: $(basename "$good") prints no keepout_fill result without a fill list"
        passed=$((passed + 1))
    fi
    blocked=$(sed -n 's/^fill lists: blocked corner from \(([0-9.]*, [0-9.]*)\).*/\1/p' "$faults/fill.log")
    if [ -n "${FILL_LIST:-}" ] && [ -f "$FILL_LIST" ]; then
        expect "$good" 0 "check_floorplan: keepout_fill: pass" "" "$FILL_LIST"
    else
        echo "note: no fill list at ${FILL_LIST:-(none given)}, so the final layout's own list is not tried"
    fi
    expect "$good" 0 "check_floorplan: keepout_fill: pass: 7 fill boxes .* 0 in the blocked keep-out ${blocked:-(no corner in fill.log)}" "" "$faults/fill_legal.txt"
    expect "$good" 1 "FAIL: keepout_fill: .* 1 in the blocked keep-out .*; line 9 in the keep-out (Metal3 " "" "$faults/fill_west_band.txt"
    expect "$good" 1 "FAIL: keepout_fill: .* 1 in the blocked keep-out .*; line 9 in the keep-out (Metal4 " "" "$faults/fill_south_band.txt"
    expect "$good" 1 "FAIL: keepout_fill: .*line 5 unparsed (Metal2 44.000 40.000 46.000)" "" "$faults/fill_garbled.txt"
    expect "$good" 1 "FAIL: keepout_fill: .*line 9 is on TopMetal1" "" "$faults/fill_topmetal1.txt"
    expect "$good" 1 "FAIL: keepout_fill: .*the list holds no box" "" "$faults/fill_empty.txt"
    expect "$good" 1 "FAIL: keepout_fill: .*no fill list" "" "$faults/fill_absent.txt"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
