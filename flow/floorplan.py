#!/usr/bin/env python3
"""Korcula-RRX floorplan from the synthesized netlist."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

SITE_WIDTH = 0.48
SITE_HEIGHT = 3.78
GRID = 0.005
CAPTURE_ROWS = 3


def read_liberty(paths):
    areas = {}
    flops = set()
    buffers = set()
    for path in paths:
        text = Path(path).read_text()
        starts = [m for m in re.finditer(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text, re.M)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            area = re.search(r'\barea\s*:\s*([\d.]+)', body)
            if area:
                areas[match.group(1)] = float(area.group(1))
            if re.search(r'^\s*ff\s*\(', body, re.M):
                flops.add(match.group(1))
            functions = re.findall(r'\bfunction\s*:\s*"\s*\(?\s*([^"]*?)\s*\)?\s*"', body)
            inputs = re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?input', body)
            if len(functions) == 1 and len(inputs) == 1 and functions[0] == inputs[0]:
                buffers.add(match.group(1))
    return areas, flops, buffers


def read_macro_size(lef, name):
    text = Path(lef).read_text()
    match = re.search(r'MACRO\s+' + re.escape(name) + r'\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', text, re.S)
    if not match:
        sys.exit(f'floorplan: no SIZE for {name} in {lef}')
    return float(match.group(1)), float(match.group(2))


def count_cells(netlist, known, buffers):
    """Cells by master, and the buffers that placement removes before it starts.

    Placement keeps a buffer only where it drives or is driven by a port of
    the block.
    """
    text = Path(netlist).read_text()
    ports = set(re.findall(r'^\s*(?:input|output)\s+(?:\[[^\]]*\]\s*)?([A-Za-z_][\w$]*)\s*;', text, re.M))
    counts = {}
    removed = {}
    pattern = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);', re.M | re.S)
    for match in pattern.finditer(text):
        cell = match.group(1)
        if cell not in known:
            continue
        counts[cell] = counts.get(cell, 0) + 1
        if cell in buffers:
            nets = [net.strip().split('[')[0] for net in re.findall(r'\.\w+\(([^()]*)\)', match.group(3))]
            if not any(net in ports for net in nets):
                removed[cell] = removed.get(cell, 0) + 1
    return counts, removed


def snap(value, step):
    return round(round(value / step) * step, 4)


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 4)


def snap_down(value, step):
    return round(math.floor(value / step + 1e-9) * step, 4)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--macro-lef', required=True)
    parser.add_argument('--macro', required=True)
    parser.add_argument('--scan-flop', required=True)
    parser.add_argument('--utilization', type=float, required=True)
    parser.add_argument('--min-channel', type=float, required=True)
    parser.add_argument('--slice-height', type=float, required=True)
    parser.add_argument('--halo', type=float, required=True)
    parser.add_argument('--margin', type=float, required=True)
    parser.add_argument('--core-height', type=float, help='core height frozen with the RTL; the width is twice it')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    # Cell area with every flop as a scan flop
    # The outline is sized on what placement starts from, without the fanout
    # buffers that it removes. The netlist as synthesized is counted beside it.
    areas, flops, buffers = read_liberty(args.liberty)
    macro_width, macro_height = read_macro_size(args.macro_lef, args.macro)
    known = set(areas) | {args.macro}
    counts, removed = count_cells(args.netlist, known, buffers)
    banks = counts.pop(args.macro, 0)
    if banks != 8:
        sys.exit(f'floorplan: expected 8 instances of {args.macro}, found {banks}')
    flop_count = sum(n for cell, n in counts.items() if cell in flops)
    synthesized_area = sum(areas[cell] * n for cell, n in counts.items() if cell not in flops)
    synthesized_area += flop_count * areas[args.scan_flop]
    removed_count = sum(removed.values())
    removed_area = sum(areas[cell] * n for cell, n in removed.items())
    cell_area = synthesized_area - removed_area
    macro_area = banks * macro_width * macro_height

    # Core: 2:1, bottom edge long
    # Height is a multiple of four rows, so that twice the height lies on the
    # site grid and the core is exactly 2:1.
    core_area = (cell_area + macro_area) / (args.utilization / 100.0)
    height = math.sqrt(core_area / 2.0)
    step = 4 * SITE_HEIGHT
    height = round(height / step) * step
    if args.core_height:
        height = args.core_height
    width = 2.0 * height
    row_of_banks = 3 * macro_width
    channel = (width - row_of_banks) / 2.0
    if channel < args.min_channel:
        sys.exit(f'floorplan: channel {channel:.2f} um is under {args.min_channel} um; core width {width:.2f} um')

    margin_x = snap(args.margin, SITE_WIDTH)
    margin_y = snap(args.margin, SITE_HEIGHT)
    core = [margin_x, margin_y, round(margin_x + width, 4), round(margin_y + height, 4)]
    die = [0.0, 0.0, round(core[2] + margin_x, 4), round(core[3] + margin_y, 4)]

    # Tiles: phase j in row j // 3 and column j % 3
    columns = [core[0], snap(core[0] + (width - macro_width) / 2.0, SITE_WIDTH), round(core[2] - macro_width, 4)]
    tile_pitch = macro_height + args.slice_height
    placements = {}
    captures = {}
    slices = {}
    for phase in range(banks):
        row, column = divmod(phase, 3)
        x = columns[column]
        y = snap(core[3] - macro_height - row * tile_pitch, GRID)
        placements[phase] = [x, y]
        top = snap_down(y - args.halo, SITE_HEIGHT)
        captures[phase] = [x, round(top - CAPTURE_ROWS * SITE_HEIGHT, 4), round(x + macro_width, 4), top]
        slices[phase] = [x, snap_up(y - args.slice_height + args.halo, SITE_HEIGHT), round(x + macro_width, 4),
                         captures[phase][1]]
    tiles_bottom = round(min(xy[1] for xy in placements.values()) - args.slice_height, 4)
    channels = [[round(columns[c] + macro_width, 4), tiles_bottom, columns[c + 1], core[3]] for c in range(2)]
    free_third = [round(columns[2] - args.halo, 4), tiles_bottom, core[2], snap_down(placements[5][1] - args.slice_height, SITE_HEIGHT)]
    bottom_band = [core[0], core[1], core[2], tiles_bottom]

    utilization = 100.0 * (cell_area + macro_area) / (width * height)
    synthesized = 100.0 * (synthesized_area + macro_area) / (width * height)
    summary = {
        'core': core, 'die': die, 'core_width': width, 'core_height': height,
        'cell_area': round(cell_area, 1), 'macro_area': round(macro_area, 1), 'flops': flop_count,
        'utilization': round(utilization, 2), 'target_utilization': args.utilization,
        'synthesized_cell_area': round(synthesized_area, 1), 'utilization_synthesized': round(synthesized, 2),
        'removed_buffers': removed_count, 'removed_buffer_area': round(removed_area, 1),
        'channel': round(channel, 3), 'halo': args.halo, 'macro': args.macro,
        'macro_size': [macro_width, macro_height], 'banks': {str(p): xy for p, xy in placements.items()},
        'slices': {str(p): box for p, box in slices.items()}, 'captures': {str(p): box for p, box in captures.items()},
        'channels': channels,
        'free_third': free_third, 'bottom_band': bottom_band,
    }

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / 'floorplan.json').write_text(json.dumps(summary, indent=1) + '\n')
    (out / 'outline.mk').write_text(
        f'export DIE_AREA = {" ".join(map(str, die))}\n'
        f'export CORE_AREA = {" ".join(map(str, core))}\n')
    with open(out / 'floorplan.tcl', 'w') as tcl:
        tcl.write(f'set floorplan_core {{{" ".join(map(str, core))}}}\n')
        tcl.write(f'set floorplan_halo {args.halo}\n')
        tcl.write(f'set floorplan_macro {args.macro}\n')
        for phase in range(banks):
            tcl.write(f'set floorplan_bank({phase}) {{{" ".join(map(str, placements[phase]))}}}\n')
            tcl.write(f'set floorplan_slice({phase}) {{{" ".join(map(str, slices[phase]))}}}\n')
            tcl.write(f'set floorplan_capture({phase}) {{{" ".join(map(str, captures[phase]))}}}\n')
        for index, box in enumerate(channels):
            tcl.write(f'set floorplan_channel({index}) {{{" ".join(map(str, box))}}}\n')
        tcl.write(f'set floorplan_free_third {{{" ".join(map(str, free_third))}}}\n')
        tcl.write(f'set floorplan_bottom_band {{{" ".join(map(str, bottom_band))}}}\n')
    print(f'core {width:.2f} x {height:.2f} um, channel {channel:.2f} um, '
          f'utilization {utilization:.2f}% of what placement starts from ({flop_count} flops as {args.scan_flop}), '
          f'{synthesized:.2f}% as synthesized with {removed_count} buffers ({removed_area:.0f} um2) that placement removes')


if __name__ == '__main__':
    main()
