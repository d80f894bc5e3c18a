#!/usr/bin/env python3
"""Functional ECO: the cells that a patched netlist adds to the signed-off one.

Writes a Tcl data file for flow/eco_functional.tcl.
"""

import argparse
import json
import re
import sys
from collections import defaultdict

FLOP = re.compile(r"^sg13g2_s?dfrbpq?_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
TIE = {"sg13g2_tiehi": "L_HI", "sg13g2_tielo": "L_LO"}
CONSTANT = re.compile(r"^1'b([01])$")

INSTANCE = re.compile(r"^\s*(\\\S+|\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)
DECLARATION = {"module", "input", "output", "wire", "inout", "reg"}


def net_name(text):
    """Verilog net reference to the database's name."""
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].replace("[", "\\[").replace("]", "\\]")
    return text


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.ports = set()
        self.aliases = {}
        text = re.sub(r"//[^\n]*", "", open(path).read())
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text.split("endmodule")[0]
        for statement in body.split(";"):
            if not statement.strip():
                continue
            words = statement.split()
            if words[0] in ("input", "output", "inout"):
                self._ports(words)
                continue
            match = ASSIGN.match(statement)
            if match:
                self.aliases[net_name(match[1])] = net_name(match[2])
                continue
            if words[0] in DECLARATION:
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise SystemExit(f"unparsed statement in {path}: {statement.strip()[:120]}")
            pins = {pin: net_name(net) for pin, net in PIN.findall(match[3]) if net.strip()}
            self.cells[net_name(match[2])] = (match[1], pins)

    def _ports(self, words):
        width = re.match(r"\[(\d+):(\d+)\]", words[1]) if len(words) > 2 else None
        for name in (words[2:] if width else words[1:]):
            name = name.strip(",")
            if width:
                high, low = int(width[1]), int(width[2])
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports.add(f"{name}[{bit}]")
            else:
                self.ports.add(name)


def liberty_outputs(paths):
    outputs = defaultdict(set)
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match[1]
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match[1]
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and cell and pin and match[1] == "output":
                outputs[cell].add(pin)
    return outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True, help="Tcl data file to write")
    parser.add_argument("--summary", required=True, help="JSON summary to write")
    args = parser.parse_args()

    outputs = liberty_outputs(args.liberty)
    start = Netlist(args.start)
    patched = Netlist(args.patched)

    # Drivers of the patched netlist
    driver = {}
    for name, (master, pins) in patched.cells.items():
        if master not in outputs:
            raise SystemExit(f"no Liberty cell {master} for {name}")
        for pin, net in pins.items():
            if pin in outputs[master]:
                driver[net] = (name, pin)

    def resolve(net):
        seen = set()
        while net in patched.aliases and net not in seen:
            seen.add(net)
            net = patched.aliases[net]
        return net

    def is_flop(cells, name):
        return name in cells and FLOP.match(cells[name][0]) is not None

    def support(cells, drivers, net, ports):
        """Registers and ports that a net depends on, through logic only."""
        found = set()
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if CONSTANT.match(net) or net in ports:
                found.add(("port", net))
                continue
            if net not in drivers:
                found.add(("undriven", net))
                continue
            cell, _ = drivers[net]
            master, pins = cells[cell]
            if FLOP.match(master):
                found.add(("register", cell))
                continue
            for pin, source in pins.items():
                if pin not in outputs[master]:
                    stack.append(source)
        return found

    patched_flops = sorted(name for name in patched.cells if is_flop(patched.cells, name))
    new_flops = [name for name in patched_flops if name not in start.cells]
    if not new_flops:
        raise SystemExit("the patched netlist adds no register")
    for name in new_flops:
        if name in start.cells:
            raise SystemExit(f"{name} exists as another cell in the start netlist")

    # Registers whose next state reads something new
    # A register of both netlists is changed when the registers and ports
    # behind its D pin differ. Equivalence of the final netlist with the
    # patched RTL is the proof that nothing else changed.
    changed = []
    for name in patched_flops:
        if name in new_flops:
            continue
        if not is_flop(start.cells, name):
            raise SystemExit(f"register {name} of the patched netlist is no register of the start")
        new_support = support(patched.cells, driver, resolve(patched.cells[name][1]["D"]), patched.ports)
        if any(kind == "register" and cell in new_flops for kind, cell in new_support):
            changed.append(name)
    removed_flops = [name for name in start.cells if is_flop(start.cells, name) and name not in patched.cells]
    if removed_flops:
        raise SystemExit(f"registers of the start netlist missing from the patched one: {removed_flops[:5]}")

    # Fan-in cones
    # Cells are copied from the patched netlist under new names. A cone stops
    # at registers, whose start-netlist output it then reads, and at ports.
    cells = {}
    nets = {}
    connections = []
    ties = []

    def copy_name(name):
        head, _, leaf = name.rpartition(".")
        return f"{head}.eco_{leaf}" if head else f"eco_{leaf}"

    def source_net(net):
        net = resolve(net)
        constant = CONSTANT.match(net)
        if constant:
            return ("constant", constant[1])
        if net in patched.ports:
            return ("port", net)
        if net not in driver:
            raise SystemExit(f"undriven net {net} in the patched netlist")
        cell, pin = driver[net]
        master = patched.cells[cell][0]
        if FLOP.match(master):
            if cell in new_flops:
                return ("new", f"{cell}/Q")
            old_pins = start.cells[cell][1]
            return ("start", old_pins[pin])
        if master in TIE:
            return ("constant", "1" if master == "sg13g2_tiehi" else "0")
        if CLOCK_GATE.match(master):
            raise SystemExit(f"clock gate output {net} inside a data cone")
        copy_cone(cell)
        return ("new", f"{copy_name(cell)}/{pin}")

    def copy_cone(cell):
        if cell in cells:
            return
        master, pins = patched.cells[cell]
        cells[cell] = master
        for pin, net in pins.items():
            if pin in outputs[master]:
                continue
            connections.append((copy_name(cell), pin, source_net(net)))

    flops = []
    for name in new_flops:
        master, pins = patched.cells[name]
        clock = resolve(pins["CLK"])
        gate, _ = driver.get(clock, (None, None))
        if gate is None or not CLOCK_GATE.match(patched.cells[gate][0]):
            raise SystemExit(f"new register {name} is not clocked by a clock gate")
        flops.append({"name": name, "master": master, "gate": gate, "d": source_net(pins["D"])})
    rewired = []
    for name in changed:
        rewired.append({"name": name, "d": source_net(patched.cells[name][1]["D"])})

    # Tcl data
    def tcl_word(text):
        return "{" + text + "}"

    def tcl_source(source):
        return "{" + " ".join(tcl_word(part) for part in source) + "}"

    with open(args.tcl, "w") as out:
        out.write("# generated by scripts/eco_cones.py\n")
        out.write("set eco_cells {\n")
        for cell, master in sorted(cells.items()):
            out.write(f"    {{{tcl_word(copy_name(cell))} {master}}}\n")
        out.write("}\nset eco_connections {\n")
        for inst, pin, source in connections:
            out.write(f"    {{{tcl_word(inst)} {pin} {tcl_source(source)}}}\n")
        out.write("}\nset eco_flops {\n")
        for flop in flops:
            out.write(f"    {{{tcl_word(flop['name'])} {flop['master']} {tcl_word(flop['gate'])} {tcl_source(flop['d'])}}}\n")
        out.write("}\nset eco_rewired {\n")
        for item in rewired:
            out.write(f"    {{{tcl_word(item['name'])} D {tcl_source(item['d'])}}}\n")
        out.write("}\n")

    summary = {
        "new_registers": new_flops,
        "changed_registers": changed,
        "cone_cells": len(cells),
        "cone_cells_by_master": dict(sorted(
            {m: sum(1 for v in cells.values() if v == m) for m in set(cells.values())}.items())),
        "connections": len(connections),
    }
    json.dump(summary, open(args.summary, "w"), indent=1)
    print(f"new registers {len(new_flops)}, changed registers {len(changed)}, cone cells {len(cells)}")
    for name in changed:
        print(f"changed: {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
