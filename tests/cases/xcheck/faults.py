import re
import sys

netlist_path, flop, fault_path = sys.argv[1:4]
netlist = open(netlist_path).read()

# The flop's reset pin tied off, as if its reset had been left out.
header = re.search(r"^\s*sg13g2_\w+\s+\\" + re.escape(flop) + r"\S*\s", netlist, re.MULTILINE)
if header is None:
    sys.exit(f"no flop {flop} in {netlist_path}")
end = netlist.index(";", header.end())
pin = re.compile(r"\.RESET_B\(([^;]*?)\)(?=\s*[,)])").search(netlist, header.end(), end)
if pin is None:
    sys.exit(f"flop {flop} has no reset pin")
with open(fault_path, "w") as handle:
    handle.write(netlist[:pin.start(1)] + "1'b1" + netlist[pin.end(1):])
