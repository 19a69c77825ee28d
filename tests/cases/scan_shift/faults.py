import re
import sys

netlist_path, chains_path, faults = sys.argv[1:4]
netlist = open(netlist_path).read()
lines = open(chains_path).read().splitlines()
chains = {}
for line in lines:
    fields = line.split()
    chains[int(fields[1])] = {"line": line, "first": fields[5].replace("\\", ""), "last": fields[6].replace("\\", "")}


def scan_input(text, flop):
    header = re.search(r"^\s*sg13g2_sdf\w+\s+\\" + re.escape(flop) + r" ", text, re.MULTILINE)
    if header is None:
        sys.exit(f"no scan flop {flop} in {netlist_path}")
    pin = re.compile(r"\.SCD\(([^;]*?)\)(?=[,)])").search(text, header.end())
    if pin is None or text.find(";", header.end()) < pin.start():
        sys.exit(f"scan flop {flop} has no SCD connection")
    return pin


def with_scan_input(text, flop, net):
    pin = scan_input(text, flop)
    return text[:pin.start(1)] + net + text[pin.end(1):]


def write(name, text):
    with open(f"{faults}/{name}", "w") as handle:
        handle.write(text)


# NETLISTS
# The heads of chains 0 and 1 take each other's scan input, which sends each
# pattern to the other's output at an unchanged length.
first = chains[0]["first"]
second = chains[1]["first"]
first_net = scan_input(netlist, first).group(1)
second_net = scan_input(netlist, second).group(1)
swapped = with_scan_input(netlist, first, second_net)
swapped = with_scan_input(swapped, second, first_net)
write("swapped.v", swapped)

# The scan input of the last flop of the pclk chain left open.
write("cut.v", with_scan_input(netlist, chains[8]["last"], ""))

# CHAIN REPORTS
fields = chains[3]["line"].split()
fields[4] = str(int(fields[4]) + 1)
write("long.txt", "\n".join(" ".join(fields) if line == chains[3]["line"] else line for line in lines) + "\n")
write("missing.txt", "\n".join(line for line in lines if line != chains[5]["line"]) + "\n")
write("garbled.txt", "\n".join(" ".join(line.split()[:4]) if line == chains[2]["line"] else line for line in lines) + "\n")
