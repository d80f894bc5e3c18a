#!/usr/bin/env python3
"""Checks the hand-off views against the routed block: the file set, the abstract LEF and the GDS."""

import argparse
import csv
import hashlib
import re
import sys
import tomllib
from itertools import zip_longest
from pathlib import Path

VIEW_FILES = ["{0}.gds", "{0}.lef", "{0}.v", "{0}_slow.lib", "{0}_fast.lib", "{0}_slow.spef", "{0}_fast.spef",
              "{0}_166_func.sdc", "{0}_166_shift.sdc", "{0}_142_func.sdc", "{0}_142_shift.sdc", "{0}_pin_order.csv"]
OBSTRUCTION_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
EDGES = ("bottom", "left", "top", "right")


class Unparsed(Exception):
    pass


# Abstract LEF

def read_lef(path, units):
    macros = {}
    macro = pin = None
    shapes = None
    layer = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if shapes is not None:
            if keyword == "LAYER" and len(words) == 3 and words[2] == ";":
                layer = words[1]
            elif keyword == "RECT":
                numbers = [word for word in words[1:] if word != ";"]
                if numbers[0] == "MASK":
                    numbers = numbers[2:]
                if len(numbers) != 4 or layer is None:
                    raise Unparsed(f"{path}:{number}: {line.strip()}")
                x1, y1, x2, y2 = (round(float(value) * units) for value in numbers)
                shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif keyword == "END":
                shapes = None
                layer = None
            else:
                raise Unparsed(f"{path}:{number}: {line.strip()}")
        elif keyword == "MACRO":
            macro = {"size": None, "pins": {}, "obstructions": []}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif keyword == "SIZE":
            macro["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif keyword == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1].lower()
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword == "PORT" and pin is not None:
            shapes = pin["shapes"]
        elif keyword == "OBS":
            shapes = macro["obstructions"]
        elif keyword == "END" and len(words) == 2 and pin is not None and words[1] in macro["pins"]:
            pin = None
    return macros


# Routed DEF

def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = tuple(int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    pins = {}
    for entry in section.split("\n    - ")[1:]:
        entry = entry.split(";")[0]
        name = entry.split()[0].replace("\\", "")
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = []
        for port in re.split(r"\+ PORT\b", entry)[1:] or [entry]:
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not placed:
                raise Unparsed(f"{path}: pin {name} has no placement")
            x, y, orientation = int(placed[1]), int(placed[2]), placed[3]
            if orientation != "N":
                raise Unparsed(f"{path}: pin {name} has orientation {orientation}, only N is read")
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                shapes.append((layer, (x + int(x1) - die[0], y + int(y1) - die[1],
                                       x + int(x2) - die[0], y + int(y2) - die[1])))
        pins[name] = {"direction": direction[1].lower() if direction else None,
                      "use": use[1] if use else "SIGNAL", "shapes": shapes}
    declared = int(re.search(r"\nPINS (\d+) ;", text)[1])
    if declared != len(pins):
        raise Unparsed(f"{path}: {len(pins)} pins read of the {declared} that the PINS section declares")
    return units, die, pins


def read_pin_order(path, units):
    rows = [line for line in Path(path).read_text().splitlines() if line and not line.startswith("#")]
    pins = {}
    for row in csv.DictReader(rows):
        pins[row["pin"]] = {"edge": row["edge"], "position": int(row["position"]), "direction": row["direction"],
                            "layer": row["layer"], "centre": (round(float(row["x_um"]) * units),
                                                              round(float(row["y_um"]) * units))}
    return pins


def touching_edges(box, size):
    x1, y1, x2, y2 = box
    width, height = size
    touching = {"left": x1 == 0, "bottom": y1 == 0, "right": x2 == width, "top": y2 == height}
    return [edge for edge, touches in touching.items() if touches]


def check_lef(args):
    failures = []
    units, die, def_pins = read_def(args.def_file)
    macros = read_lef(args.lef, units)
    if list(macros) != [args.macro]:
        return [f"the LEF holds the macros {sorted(macros)}, not {args.macro} alone"], ""
    macro = macros[args.macro]
    size = (die[2] - die[0], die[3] - die[1])
    if macro["size"] != size:
        failures.append(f"LEF size {macro['size']} differs from the DEF's die {size} (database units)")

    supplies = {"POWER", "GROUND"}
    lef_signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in supplies}
    lef_supplies = {name: pin for name, pin in macro["pins"].items() if pin["use"] in supplies}
    def_signals = {name: pin for name, pin in def_pins.items() if pin["use"] not in supplies}
    def_supplies = {name: pin for name, pin in def_pins.items() if pin["use"] in supplies}

    # Signal pins against the DEF
    for name in sorted(set(lef_signals) ^ set(def_signals)):
        failures.append(f"signal pin {name} only in the {'LEF' if name in lef_signals else 'DEF'}")
    for name in sorted(set(lef_signals) & set(def_signals)):
        lef_pin, def_pin = lef_signals[name], def_signals[name]
        if lef_pin["direction"] != def_pin["direction"]:
            failures.append(f"pin {name} is {lef_pin['direction']} in the LEF and {def_pin['direction']} in the DEF")
        if sorted(lef_pin["shapes"]) != sorted(def_pin["shapes"]):
            failures.append(f"pin {name} has shapes {sorted(lef_pin['shapes'])} in the LEF and "
                            f"{sorted(def_pin['shapes'])} in the DEF")
        if len(lef_pin["shapes"]) != 1:
            failures.append(f"pin {name} has {len(lef_pin['shapes'])} shapes in the LEF, not one")

    # Signal pins against each pin order
    for path in args.pin_order:
        order = read_pin_order(path, units)
        for name in sorted(set(lef_signals) ^ set(order)):
            failures.append(f"signal pin {name} only in the {'LEF' if name in lef_signals else path}")
        along = {edge: [] for edge in EDGES}
        for name in sorted(set(lef_signals) & set(order)):
            row = order[name]
            shapes = lef_signals[name]["shapes"]
            if not shapes:
                failures.append(f"pin {name} has no shape in the LEF")
                continue
            layer, box = shapes[0]
            centre = ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
            if layer != row["layer"]:
                failures.append(f"pin {name} is on {layer} in the LEF and on {row['layer']} in {path}")
            if centre != row["centre"]:
                failures.append(f"pin {name} lies at {centre} in the LEF and at {row['centre']} in {path}")
            if row["direction"] != lef_signals[name]["direction"]:
                failures.append(f"pin {name} is {lef_signals[name]['direction']} in the LEF and "
                                f"{row['direction']} in {path}")
            edges = touching_edges(box, macro["size"] or size)
            if edges != [row["edge"]]:
                failures.append(f"pin {name} touches {edges or 'no edge'} in the LEF, {path} puts it on the "
                                f"{row['edge']} edge")
            if row["edge"] in ("bottom", "top"):
                along[row["edge"]].append((centre[0], name))
            elif row["edge"] in ("left", "right"):
                along[row["edge"]].append((centre[1], name))
            else:
                failures.append(f"pin {name} has no known edge in {path}: {row['edge']}")
        for edge in EDGES:
            lef_order = [name for _, name in sorted(along[edge])]
            listed = [name for name, row in sorted(order.items(), key=lambda item: item[1]["position"])
                      if row["edge"] == edge and name in lef_signals]
            if lef_order != listed:
                first = next(index for index, pair in enumerate(zip_longest(lef_order, listed)) if pair[0] != pair[1])
                failures.append(f"{edge} edge: the LEF's order differs from {path} from position {first + 1} on")
            positions = sorted(row["position"] for row in order.values() if row["edge"] == edge)
            if positions != list(range(1, len(positions) + 1)):
                failures.append(f"{edge} edge: positions in {path} do not run from 1 without gaps")

    # Supply pins
    if not lef_supplies:
        failures.append("the LEF has no supply pin")
    for name in sorted(set(lef_supplies) ^ set(def_supplies)):
        failures.append(f"supply pin {name} only in the {'LEF' if name in lef_supplies else 'DEF'}")
    for name, pin in sorted(lef_supplies.items()):
        layers = sorted({layer for layer, _ in pin["shapes"]})
        if layers != [SUPPLY_LAYER]:
            failures.append(f"supply pin {name} has shapes on {layers or 'no layer'}, not on {SUPPLY_LAYER} alone")
        if name in def_supplies and sorted(pin["shapes"]) != sorted(def_supplies[name]["shapes"]):
            failures.append(f"supply pin {name} has other shapes in the LEF than in the DEF")

    # Obstructions and the chip's layer
    layers = sorted({layer for layer, _ in macro["obstructions"]})
    if set(layers) != set(OBSTRUCTION_LAYERS):
        failures.append(f"obstructions on {layers}, not on {OBSTRUCTION_LAYERS}")
    chip_shapes = [name for name, pin in macro["pins"].items() if any(layer == CHIP_LAYER for layer, _ in pin["shapes"])]
    if chip_shapes or CHIP_LAYER in layers:
        failures.append(f"shapes on {CHIP_LAYER}: pins {chip_shapes}, obstruction {CHIP_LAYER in layers}")

    summary = (f"{len(lef_signals)} signal pins against the DEF and {len(args.pin_order)} pin order files, "
               f"{len(lef_supplies)} supply pins, obstructions on {', '.join(layers)}")
    return failures, summary


# GDS

def shape_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = size
    return counts


def check_gds(args):
    import klayout.db as db

    failures = []
    if args.reference:
        reference = Path(args.reference)
    else:
        config = tomllib.loads(Path(args.config).read_text())
        reference = Path(args.root) / config["files"]["gds"]
    digests = [hashlib.sha256(Path(path).read_bytes()).hexdigest() for path in (args.gds, reference)]
    if digests[0] != digests[1]:
        failures.append(f"{args.gds} differs from the stream that sign-off checks, {reference}")

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        failures.append(f"top cells {tops}, not {args.top} alone")
    top = layout.cell(args.top)
    if top is None:
        return failures + [f"no cell {args.top}"], ""

    instances = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith(args.macro):
            instances[name] = instances.get(name, 0) + 1
    if instances != {args.macro: args.count}:
        failures.append(f"{args.top} places {instances or 'no'} SRAM cells, not {args.count} of {args.macro}")

    # The macro's cells against the kit's own layout
    kit = db.Layout()
    kit.read(args.macro_gds)
    kit_top = kit.cell(args.macro)
    if kit_top is None:
        return failures + [f"{args.macro_gds} has no cell {args.macro}"], ""
    names = [args.macro] + [kit.cell(index).name for index in kit_top.called_cells()]
    missing, other_shapes, other_instances = [], [], []
    for name in names:
        cell = layout.cell(name)
        kit_cell = kit.cell(name)
        if cell is None or cell.is_ghost_cell():
            missing.append(name)
            continue
        if shape_counts(layout, cell) != shape_counts(kit, kit_cell):
            other_shapes.append(name)
        if cell.child_instances() != kit_cell.child_instances():
            other_instances.append(name)
    for found, finding in ((missing, "are missing or ghosts"), (other_shapes, "have other shapes than the kit's"),
                        (other_instances, "place other instances than the kit's")):
        if found:
            failures.append(f"{len(found)} of the {len(names)} SRAM cells {finding}, for example {', '.join(found[:3])}")
    compared = len(names) - len(missing)
    device_layers = {(1, 0), (5, 0), (6, 0)}
    found = set()
    macro_cell = layout.cell(args.macro)
    if macro_cell is not None:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer, info.datatype) in device_layers and not macro_cell.begin_shapes_rec(index).at_end():
                found.add((info.layer, info.datatype))
    if found != device_layers:
        failures.append(f"{args.macro} has no shapes on Activ, GatPoly or Cont: {sorted(device_layers - found)}")

    summary = (f"compared with {reference}, top cells {', '.join(tops)}, {sum(instances.values())} SRAM instances, "
               f"{compared} cells of {args.macro} compared with the kit's")
    return failures, summary


def check_files(args):
    missing = []
    for pattern in VIEW_FILES:
        path = Path(args.views) / pattern.format(args.macro)
        if not path.is_file() or path.stat().st_size == 0:
            missing.append(f"{path} is missing or empty")
    return missing, f"{len(VIEW_FILES)} view files in {args.views}"


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    files = commands.add_parser("files", help="every view is there")
    files.add_argument("views")
    files.add_argument("--macro", default="korcula_rrx")
    lef = commands.add_parser("lef", help="abstract against the routed DEF and the pin order")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--def", dest="def_file", required=True)
    lef.add_argument("--pin-order", action="append", required=True)
    lef.add_argument("--macro", default="korcula_rrx")
    gds = commands.add_parser("gds", help="stream against the one sign-off checks, and its SRAMs")
    gds.add_argument("--gds", required=True)
    source = gds.add_mutually_exclusive_group(required=True)
    source.add_argument("--config", help="sign-off configuration, whose [files] gds is the reference")
    source.add_argument("--reference", help="reference stream, in place of the configuration's")
    gds.add_argument("--root", default=".", help="folder that the configuration's paths count from")
    gds.add_argument("--top", default="korcula_rrx")
    gds.add_argument("--macro", required=True)
    gds.add_argument("--macro-gds", required=True, help="the kit's layout of the SRAM")
    gds.add_argument("--count", type=int, required=True)
    args = parser.parse_args()

    check = {"files": check_files, "lef": check_lef, "gds": check_gds}[args.command]
    try:
        failures, summary = check(args)
    except (OSError, KeyError, ValueError, TypeError, AttributeError, Unparsed) as error:
        failures, summary = [f"could not run: {type(error).__name__}: {error}"], ""
    for failure in failures:
        print(f"FAIL {args.command}: {failure}")
    print(f"{'FAIL' if failures else 'PASS'} {args.command}: {len(failures)} faults{', ' if summary else ''}{summary}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
