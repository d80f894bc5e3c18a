#!/usr/bin/env python3
"""Copy of a stitched netlist with one chain cut at its last flop, as a bad input for the shift check."""

import re
import sys

netlist, chains, chain, out = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]

last_flop = None
for line in open(chains):
    fields = line.split("\t")
    if int(fields[0]) == chain:
        last_flop = fields[4].strip().replace("\\", "")

text = open(netlist).read()
start = None
for match in re.finditer(r"^\s*sg13g2_\w+\s+(\\\S+|\S+)\s*\(", text, re.M):
    if match[1].lstrip("\\") == last_flop:
        start = match.end()
        break
if start is None:
    sys.exit(f"flop {last_flop} of chain {chain} not found")

end = text.index(";", start)
cell, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'b0)", text[start:end])
if count != 1:
    sys.exit(f"flop {last_flop} has no scan input")
open(out, "w").write(text[:start] + cell + text[end:])
print(f"chain {chain} cut at {last_flop}")
