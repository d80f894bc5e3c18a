#!/usr/bin/env python3
"""Share of flip-flops clocked through a clock gate, read from a flat gate-level netlist."""

import argparse
import re
import sys

FLOP = re.compile(r"^sg13g2_s?df\w*_\d+$")
GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate\w*)_\d+$")

INSTANCE = re.compile(r"^\s*(\\?\S+)\s+(\\?\S+)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text.split("endmodule")[0]
    return [part.strip() for part in body.split(";") if part.strip()]


def read_netlist(path):
    cells = []
    for statement in statements(open(path).read()):
        match = INSTANCE.match(statement + ";")
        if not match or match[1] in ("module", "input", "output", "wire", "inout", "assign", "reg"):
            continue
        pins = {name: net for name, net in PIN.findall(match[3])}
        cells.append((match[1], match[2], pins))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--min", type=float, default=75.0, help="least share in percent")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    driver = {}
    for master, name, pins in cells:
        if GATE.match(master) and "GCLK" in pins:
            driver[pins["GCLK"]] = ("gate", None)
        elif PASS_THROUGH.match(master):
            output = pins.get("X") or pins.get("Y")
            source = pins.get("A")
            if output and source:
                driver[output] = ("pass", source)

    flops = [(name, pins.get("CLK")) for master, name, pins in cells if FLOP.match(master)]
    if not flops:
        print(f"FAIL no flip-flops found in {args.netlist}")
        return 1

    gated = 0
    for name, net in flops:
        seen = set()
        while net in driver and net not in seen:
            seen.add(net)
            kind, source = driver[net]
            if kind == "gate":
                gated += 1
                break
            net = source

    share = 100.0 * gated / len(flops)
    verdict = "PASS" if share >= args.min else "FAIL"
    print(f"{verdict} gated flops {gated} of {len(flops)} ({share:.1f}%), least {args.min:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
