#!/bin/bash
set -uo pipefail
out=$1 db=$2 stages=$3 libs=($4)
shift 4
rtl=("$@")

rm -rf "$out" && mkdir -p "$out/in" || exit 1
cp "${libs[0]}" "$out/in/cells.lib" && cp "${libs[1]}" "$out/in/sram_2p.lib" && cp "${libs[2]}" "$out/in/sram_1p.lib" \
    && cp -r "$stages" "$out/in/stages" || exit 1

lib_args=()
for lib in "${libs[@]}"; do
    lib_args+=(--lib "$lib")
done
# The scan outputs come off the reference and off the netlist, and the job
# holds scan_en at 0.
gatesyn ref --top demod "${lib_args[@]}" --remove-port scan_out --findings "$out/in/findings.txt" \
    -o "$out/in/reference.v" "${rtl[@]}" > "$out/reference.log" 2>&1 \
    || { tail -20 "$out/reference.log"; exit 1; }

NETLIST_DB=$db NETLIST_OUT=$out/in/netlist.v NETLIST_REMOVE_PORTS='scan_out*' \
    laypnr -exit -no_splash scripts/netlist_without_ports.tcl > "$out/netlist.log" 2>&1 \
    || { tail -20 "$out/netlist.log"; exit 1; }

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one folder below.
cp tools/eqcheck.yaml "$out/job.yaml"
cd "$(realpath "$out")" || exit 1
eqcheck --config job.yaml > run.log 2>&1
status=$?
grep -h "Verdict" run.log || tail -20 run.log
exit $status
