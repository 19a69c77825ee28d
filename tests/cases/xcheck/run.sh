#!/bin/bash
set -uo pipefail
: "${MAKE:?}" "${PYTHON:?}" "${RTL_FILES:?}" "${NETLIST:?}" "${FAULT_DIR:?}"
rm -rf "$FAULT_DIR"
mkdir -p "$FAULT_DIR"

# RTL copies with one reset assignment taken out
plant() {
    local name=$1 file=$2 line=$3
    mkdir -p "$FAULT_DIR/$name/rtl"
    cp rtl/*.sv "$FAULT_DIR/$name/rtl/"
    grep -v -x -F "$line" "rtl/$file" > "$FAULT_DIR/$name/rtl/$file"
    if [ "$(diff "rtl/$file" "$FAULT_DIR/$name/rtl/$file" | grep -c '^<')" -ne 1 ]; then
        echo "FAIL: $name does not remove exactly one line of $file"
        exit 1
    fi
}
plant stream_valid demod_out_fifo.sv "      occupied <= '0;"
plant overflow_bit demod_out_fifo.sv "      overflow_pending <= 1'b0;"
plant read_error demod_apb_regs.sv "      slverr_q <= 1'b0;"

# A netlist copy with the reset pin of the stream's valid flop tied high
$PYTHON tests/cases/xcheck/faults.py "$NETLIST" "u_fifo.occupied[0]" "$FAULT_DIR/reset_tied.v" \
    || { echo "FAIL: no netlist fault planted"; exit 1; }

passed=0
failed=0
expect() {
    local name=$1 want=$2 target=$3
    shift 3
    local log=$FAULT_DIR/$name.log
    case $target in
        rtl) $MAKE --no-print-directory xcheck-rtl XCHECK_RTL="$1" XCHECK_DIR="$FAULT_DIR/$name/out" > "$log" 2>&1 ;;
        netlist) $MAKE --no-print-directory xcheck-netlist XCHECK_NETLIST="$1" XCHECK_DIR="$FAULT_DIR/$name/out" > "$log" 2>&1 ;;
    esac
    local status=$?
    shift
    local got=fail
    [ "$status" -eq 0 ] && got=pass
    local missing=0
    for line in "$@"; do
        grep -q "$line" "$log" || missing=1
    done
    if [ "$got" = "$want" ] && [ "$missing" -eq 0 ]; then
        echo "pass: $name is a $got with '$*'"
        passed=$((passed + 1))
    else
        echo "FAIL: $name is a $got, wanted a $want with '$*'"
        failed=$((failed + 1))
    fi
}
copy_of() {
    echo "${RTL_FILES//rtl\//$FAULT_DIR/$1/rtl/}"
}
expect good_rtl pass rtl "$RTL_FILES" "xcheck: PASS"
expect stream_valid fail rtl "$(copy_of stream_valid)" "FAIL m_axis_tvalid is unknown"
expect overflow_bit fail rtl "$(copy_of overflow_bit)" "FAIL m_axis_tdata is .* while m_axis_tvalid is 1"
expect read_error fail rtl "$(copy_of read_error)" "FAIL apb_slverr is unknown"
expect good_netlist pass netlist "$NETLIST" "xcheck: PASS"
expect reset_tied fail netlist "$FAULT_DIR/reset_tied.v" "FAIL m_axis_tvalid is unknown"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
