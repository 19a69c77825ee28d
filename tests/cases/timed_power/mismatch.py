#!/usr/bin/env python3
"""Copy of a flat netlist with the buffer that drives one output port made an inverter."""

import re
import sys

netlist, port, out = sys.argv[1:4]
text = open(netlist).read()
pattern = re.compile(r"sg13g2_buf_(\d+) (\S+) \(\.A\(([^)]*)\),\s*\.X\(" + re.escape(port) + r"\)\);")
match = pattern.search(text)
if not match:
    sys.exit(f"mismatch: FAIL no buffer drives {port} in {netlist}")
changed = f"sg13g2_inv_{match.group(1)} {match.group(2)} (.A({match.group(3)}),\n    .Y({port}));"
open(out, "w").write(text[:match.start()] + changed + text[match.end():])
print(f"mismatch: {match.group(2)} now inverts {port}")
