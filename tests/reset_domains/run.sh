#!/bin/bash
set -uo pipefail
: "${RESET_DOMAINS_CHECK:?}" "${NETLIST:?}" "${UNMASKED_NETLIST:?}" "${CELL_LIBERTY:?}" "${FAULT_DIR:?}"
rm -rf "$FAULT_DIR" && mkdir -p "$FAULT_DIR"

# FAULTY COPIES
sed 's/^endmodule$/  #1 this is no netlist ;\nendmodule/' "$NETLIST" > "$FAULT_DIR/garbled.v"
sed '0,/^  sg13g2_nand2_1 /s//  sg13g2_nand2_9 /' "$NETLIST" > "$FAULT_DIR/unknown_cell.v"
sed '0,/\.D([^)]*)/s//.D(undriven_net)/' "$NETLIST" > "$FAULT_DIR/undriven.v"
awk '/cell \(sg13g2_nand2_1\)/ { inside = 1 } inside && /^ *function :/ { inside = 0; next } { print }' \
    "$CELL_LIBERTY" > "$FAULT_DIR/cells.lib"
cp tests/reset_domains/allowed.txt "$FAULT_DIR/unused.txt"
echo "register u_regs.no_such_q spare pattern" >> "$FAULT_DIR/unused.txt"
cp tests/reset_domains/allowed.txt "$FAULT_DIR/no_reason.txt"
echo "register u_regs.snap_flight_q" >> "$FAULT_DIR/no_reason.txt"
cp tests/reset_domains/allowed.txt "$FAULT_DIR/no_kind.txt"
echo "u_regs.snap_flight_q any reason" >> "$FAULT_DIR/no_kind.txt"

passed=0
failed=0
expect() {
    local name=$1 netlist=$2 check=$3
    shift 3
    local log=$FAULT_DIR/$name.log
    $check --netlist "$netlist" > "$log" 2>&1
    local got=$?
    local missing=0
    for line in "$@"; do
        grep -q "$line" "$log" || missing=1
    done
    if [ "$got" -eq 1 ] && [ "$missing" -eq 0 ] && tail -1 "$log" | grep -q "^reset_domains: FAIL"; then
        echo "pass: $name fails with '$*'"
        passed=$((passed + 1))
    else
        echo "FAIL: $name exits $got, wanted 1 with '$*'; last line: $(tail -1 "$log")"
        failed=$((failed + 1))
    fi
}

expect release "$NETLIST" "$RESET_DOMAINS_CHECK" \
    "^u_regs.snap_flight_q (presetn) from u_regs.cfg_dirty_q (rst_n, presetn), pclk, data$" \
    "^u_regs.snap_pending_q (presetn) from u_regs.cfg_dirty_q (rst_n, presetn), pclk, data$" \
    "^u_ctrl.clearing_q (rst_n) from u_ctrl.cfg_ack (rst_n, presetn), clk, data$" \
    "^u_ctrl.active_q (rst_n) from u_ctrl.cfg_ack (rst_n, presetn), clk, data$" \
    "^reset_domains: [0-9]* flops with an asynchronous clear or preset checked" \
    "^reset_domains: FAIL [0-9]* pairs into [0-9]* flops take data or a clock enable"
expect unmasked "$UNMASKED_NETLIST" "$RESET_DOMAINS_CHECK" \
    "^u_ctrl.ctrl_q\[0\] (rst_n) from u_ctrl.cfg_ack (rst_n, presetn), clk, enable of u_ctrl.u_cfg_gate.u_cell, NOT MASKED by presetn$" \
    "^reset_domains: FAIL .* through an input that the reset does not mask"
expect garbled "$FAULT_DIR/garbled.v" "$RESET_DOMAINS_CHECK" "FAIL .*garbled.v:[0-9]*: unparsed netlist line"
expect unknown_cell "$FAULT_DIR/unknown_cell.v" "$RESET_DOMAINS_CHECK" "FAIL .*unknown cell sg13g2_nand2_9"
expect undriven "$FAULT_DIR/undriven.v" "$RESET_DOMAINS_CHECK" "FAIL net undriven_net .* has no driver"
expect no_function "$NETLIST" "${RESET_DOMAINS_CHECK/$CELL_LIBERTY/$FAULT_DIR/cells.lib}" \
    "FAIL .*cells.lib: cell sg13g2_nand2_1 output Y has no function"
expect unused_pattern "$NETLIST" "$RESET_DOMAINS_CHECK --allow $FAULT_DIR/unused.txt" \
    "FAIL .*allowed entries match no pair: .*register u_regs.no_such_q"
expect no_reason "$NETLIST" "$RESET_DOMAINS_CHECK --allow $FAULT_DIR/no_reason.txt" \
    "FAIL .*no_reason.txt:[0-9]*: pattern u_regs.snap_flight_q has no written reason"
expect no_kind "$NETLIST" "$RESET_DOMAINS_CHECK --allow $FAULT_DIR/no_kind.txt" \
    "FAIL .*no_kind.txt:[0-9]*: u_regs.snap_flight_q is not register, masked or gate"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
