#!/usr/bin/env python3
"""Writes bad views for the self-test of check-views: a timing model with one changed arc, or a GDS with abstract SRAMs."""

import argparse
import re
import sys


def change_arc(source, target, pin, timing_type, shift):
    lines = open(source).read().split("\n")
    start = next((index for index, line in enumerate(lines) if line.strip() == f'pin("{pin}") {{'), None)
    if start is None:
        sys.exit(f"no pin {pin} in {source}")
    group = next((index for index in range(start, len(lines)) if f"timing_type : {timing_type};" in lines[index]), None)
    if group is None:
        sys.exit(f"no {timing_type} arc on {pin} in {source}")
    changed = 0
    index = group
    while not lines[index].strip().startswith("timing()") and index < len(lines) - 1:
        if re.match(r"\s*(rise|fall)_constraint\(", lines[index]):
            index += 1
            while not lines[index].strip().startswith("}"):
                parts = lines[index].split('"')
                for number in range(1, len(parts), 2):
                    parts[number] = ",".join(f"{float(value) + shift:.5f}" for value in parts[number].split(","))
                lines[index] = '"'.join(parts)
                changed += 1
                index += 1
        index += 1
    if not changed:
        sys.exit(f"no constraint tables in the {timing_type} arc of {pin}")
    open(target, "w").write("\n".join(lines))
    print(f"{pin}: {timing_type} moved by {shift} ns in {changed} table rows")


def abstract_gds(target, top_name, macro, count):
    import klayout.db as db

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(top_name)
    sram = layout.create_cell(macro)
    boundary = layout.layer(189, 0)
    metal4 = layout.layer(50, 0)
    sram.shapes(boundary).insert(db.Box(0, 0, 702830, 136970))
    sram.shapes(metal4).insert(db.Box(1000, 0, 1200, 2000))
    for place in range(count):
        top.insert(db.CellInstArray(sram.cell_index(), db.Trans(db.Point(0, place * 150000))))
    layout.create_cell("stray_top")
    layout.write(target)
    print(f"{target}: {count} abstract instances of {macro} in {top_name}, and a second top cell")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    liberty = commands.add_parser("liberty", help="move one port's timing check")
    liberty.add_argument("source")
    liberty.add_argument("target")
    liberty.add_argument("--pin", required=True)
    liberty.add_argument("--timing-type", default="setup_rising")
    liberty.add_argument("--shift", type=float, required=True, help="ns added to the check")
    gds = commands.add_parser("gds", help="top cell with too few SRAMs, each an empty abstract")
    gds.add_argument("target")
    gds.add_argument("--top", default="korcula_rrx")
    gds.add_argument("--macro", required=True)
    gds.add_argument("--count", type=int, default=7)
    args = parser.parse_args()

    if args.command == "liberty":
        change_arc(args.source, args.target, args.pin, args.timing_type, args.shift)
    else:
        abstract_gds(args.target, args.top, args.macro, args.count)


if __name__ == "__main__":
    main()
