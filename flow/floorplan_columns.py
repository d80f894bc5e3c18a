#!/usr/bin/env python3
"""Floorplan of the compact derivative in two columns of tiles, from its synthesized netlist."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from floorplan import (CAPTURE_ROWS, GRID, SITE_HEIGHT, SITE_WIDTH, count_cells, read_liberty,  # noqa: E402
                       read_macro_size, snap, snap_down, snap_up)

ROWS = 4
PORT_STRIP_ROWS = 6

# Units by instance name in the synthesized netlist
UNITS = [
    ('slice', re.compile(r'^\\?gen_phase\[(\d+)\]\.u_slice[./]')),
    ('detector', re.compile(r'^\\?u_detector[./]')),
    ('sts_gen', re.compile(r'^\\?u_sts_gen[./]')),
    ('ring', re.compile(r'^\\?u_ring_if[./]')),
    ('ingress', re.compile(r'^\\?u_ingress[./]')),
    ('report', re.compile(r'^\\?u_report[./]')),
    ('readback', re.compile(r'^\\?u_readback[./]')),
    ('core_ctrl', re.compile(r'^\\?u_core_ctrl[./]')),
]


def unit_areas(netlist, areas, flops, scan_flop, macro):
    """Cell area of each unit, every flop counted as a scan flop."""
    text = Path(netlist).read_text()
    pattern = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(', re.M)
    result = {}
    for match in pattern.finditer(text):
        cell, name = match.groups()
        if cell not in areas or cell == macro:
            continue
        area = areas[scan_flop] if cell in flops else areas[cell]
        unit = 'top'
        for label, regex in UNITS:
            found = regex.match(name)
            if found:
                unit = f'slice_{found.group(1)}' if label == 'slice' else label
                break
        result[unit] = result.get(unit, 0.0) + area
    return result


def box_area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--macro-lef', required=True)
    parser.add_argument('--macro', required=True)
    parser.add_argument('--scan-flop', required=True)
    parser.add_argument('--utilization', type=float, required=True)
    parser.add_argument('--halo', type=float, required=True)
    parser.add_argument('--margin', type=float, required=True)
    parser.add_argument('--bottom-band', type=float, required=True, help='height of the band along the bottom edge')
    parser.add_argument('--band-reach', type=float, required=True,
                        help="how far each slice's band reaches past its bank's inner edge")
    parser.add_argument('--min-channel', type=float, required=True,
                        help='narrowest middle column between the bands of a tile row')
    parser.add_argument('--core-height', type=float, help='core height frozen with the RTL; the width is twice it')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    # Cell area with every flop as a scan flop, without the buffers that
    # placement removes before it starts (as release 3.0 counts it)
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

    # Core: 2:1, bottom edge long, height a multiple of four rows
    core_area = (cell_area + macro_area) / (args.utilization / 100.0)
    exact_height = math.sqrt(core_area / 2.0)
    step = 4 * SITE_HEIGHT
    height = round(exact_height / step) * step
    if args.core_height:
        height = args.core_height
    width = 2.0 * height
    margin_x = snap(args.margin, SITE_WIDTH)
    margin_y = snap(args.margin, SITE_HEIGHT)
    core = [margin_x, margin_y, round(margin_x + width, 4), round(margin_y + height, 4)]
    die = [0.0, 0.0, round(core[2] + margin_x, 4), round(core[3] + margin_y, 4)]
    left, bottom, right, top = core

    # Columns: left banks flush with the core's left edge, right banks with
    # its right edge
    columns = [left, round(right - macro_width, 4)]
    middle = [round(left + macro_width, 4), round(right - macro_width, 4)]
    reach = args.band_reach
    channel = middle[1] - middle[0] - 2 * reach
    if channel < args.min_channel:
        sys.exit(f'floorplan: middle column {channel:.2f} um wide between the bands is under {args.min_channel} um; '
                 f'core width {width:.2f} um')

    # Tile rows from the top edge down to the bottom band
    tiles_bottom = snap_up(bottom + args.bottom_band, SITE_HEIGHT)
    pitch = (top - tiles_bottom) / ROWS
    bank_y = [snap(top - macro_height - row * pitch, GRID) for row in range(ROWS)]
    placements, captures, slices = {}, {}, {}
    band_boxes = {}
    for phase in range(banks):
        row, column = divmod(phase, 2)
        x = columns[column]
        y = bank_y[row]
        placements[phase] = [x, y]
        capture_top = snap_down(y - args.halo, SITE_HEIGHT)
        capture_bottom = round(capture_top - CAPTURE_ROWS * SITE_HEIGHT, 4)
        band_bottom = tiles_bottom if row == ROWS - 1 else snap_up(bank_y[row + 1] + macro_height + args.halo,
                                                                   SITE_HEIGHT)
        captures[phase] = [x, capture_bottom, round(x + macro_width, 4), capture_top]
        under = [x, band_bottom, round(x + macro_width, 4), capture_bottom]
        if column == 0:
            beside = [round(x + macro_width, 4), band_bottom, round(x + macro_width + reach, 4), capture_top]
        else:
            beside = [round(x - reach, 4), band_bottom, x, capture_top]
        slices[phase] = [under, beside]
        band_boxes[phase] = [x if column == 0 else beside[0], band_bottom,
                             beside[2] if column == 0 else round(x + macro_width, 4), capture_top]

    # Middle column: beside the banks it is as wide as the space between
    # their halos, beside the bands as the space between the bands' reach
    middle_boxes = []
    for row in range(ROWS):
        band = band_boxes[2 * row]
        row_top = top if row == 0 else band_boxes[2 * (row - 1)][1]
        middle_boxes.append([round(middle[0] + args.halo, 4), band[3], round(middle[1] - args.halo, 4), row_top])
        middle_boxes.append([round(middle[0] + reach, 4), band[1], round(middle[1] - reach, 4), band[3]])
    bottom_band = [left, bottom, right, tiles_bottom]
    # The ingress stands in the bottom band under the inner edge of the left
    # bands, at the right end of the beat pins, so that its broadcast climbs
    # beside the left column's bands and crosses the middle column to the
    # right column's
    ingress_x = round(middle[0] + reach, 4)
    port_strip = [left, bottom, right, round(bottom + PORT_STRIP_ROWS * SITE_HEIGHT, 4)]

    # Densities of the regions on the synthesized cells
    units = unit_areas(args.netlist, areas, flops, args.scan_flop, args.macro)
    densities = {}
    for phase in range(banks):
        room = box_area(band_boxes[phase])
        densities[f'slice_{phase}'] = round(100.0 * units.get(f'slice_{phase}', 0.0) / room, 1)
    middle_room = sum(box_area(box) for box in middle_boxes)
    backend = sum(units.get(unit, 0.0) for unit in ('detector', 'sts_gen', 'ring'))
    densities['middle_column'] = round(100.0 * backend / middle_room, 1)
    band_cells = sum(units.get(unit, 0.0) for unit in ('ingress', 'report', 'readback', 'core_ctrl'))
    densities['bottom_band'] = round(100.0 * band_cells / box_area(bottom_band), 1)

    # Wire estimates between the units' regions, centre to centre in
    # Manhattan distance, and from the far end of each capture strip
    def centre(box):
        return ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)

    middle_centre = ((middle[0] + middle[1]) / 2.0, (tiles_bottom + top) / 2.0)
    ingress_centre = (ingress_x, (bottom + tiles_bottom) / 2.0)
    wires = {}
    for phase in range(banks):
        cx, cy = centre(band_boxes[phase])
        inner = band_boxes[phase][2] if phase % 2 == 0 else band_boxes[phase][0]
        wires[f'broadcast_{phase}'] = round(abs(ingress_centre[0] - inner) + abs(ingress_centre[1] - cy) + abs(inner - cx), 1)
        far = captures[phase][0] if phase % 2 == 0 else captures[phase][2]
        near = middle[0] if phase % 2 == 0 else middle[1]
        wires[f'read_far_{phase}'] = round(abs(far - near) + abs(captures[phase][3] - middle_centre[1])
                                           + abs(near - middle_centre[0]), 1)

    utilization = 100.0 * (cell_area + macro_area) / (width * height)
    synthesized = 100.0 * (synthesized_area + macro_area) / (width * height)
    summary = {
        'style': 'columns',
        'core': core, 'die': die, 'core_width': width, 'core_height': height,
        'exact_core_height': round(exact_height, 2),
        'cell_area': round(cell_area, 1), 'macro_area': round(macro_area, 1), 'flops': flop_count,
        'utilization': round(utilization, 2), 'target_utilization': args.utilization,
        'synthesized_cell_area': round(synthesized_area, 1), 'utilization_synthesized': round(synthesized, 2),
        'removed_buffers': removed_count, 'removed_buffer_area': round(removed_area, 1),
        'channel': round(channel, 3), 'halo': args.halo, 'macro': args.macro,
        'macro_size': [macro_width, macro_height], 'banks': {str(p): xy for p, xy in placements.items()},
        'slices': {str(p): boxes for p, boxes in slices.items()},
        'captures': {str(p): box for p, box in captures.items()},
        'bands': {str(p): box for p, box in band_boxes.items()},
        'middle': middle_boxes, 'bottom_band': bottom_band, 'port_strip': port_strip,
        'tile_pitch': round(pitch, 3), 'band_reach': reach,
        'unit_areas': {unit: round(area, 1) for unit, area in sorted(units.items())},
        'densities': densities, 'wires': wires,
        'spare_regions': {
            **{f'slice_{p}': slices[p] + [captures[p]] for p in range(banks)},
            'detector': middle_boxes, 'sts_gen': middle_boxes, 'ring': middle_boxes,
            'ingress': [bottom_band], 'report': [bottom_band], 'readback': [bottom_band], 'core_ctrl': [bottom_band],
        },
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
            tcl.write(f'set floorplan_slice({phase}) {{{" ".join("{" + " ".join(map(str, b)) + "}" for b in slices[phase])}}}\n')
            tcl.write(f'set floorplan_capture({phase}) {{{" ".join(map(str, captures[phase]))}}}\n')
        tcl.write(f'set floorplan_middle {{{" ".join("{" + " ".join(map(str, b)) + "}" for b in middle_boxes)}}}\n')
        tcl.write(f'set floorplan_bottom_band {{{" ".join(map(str, bottom_band))}}}\n')
        tcl.write(f'set floorplan_ingress_x {ingress_x}\n')
    print(f'core {width:.2f} x {height:.2f} um (exact {2 * exact_height:.2f} x {exact_height:.2f}), '
          f'middle column {middle[1] - middle[0]:.2f} um, {channel:.2f} um between the bands, tile pitch {pitch:.2f} um, '
          f'utilization {utilization:.2f}% of what placement starts from ({flop_count} flops as {args.scan_flop}), '
          f'{synthesized:.2f}% as synthesized with {removed_count} buffers ({removed_area:.0f} um2) that placement removes')
    print('densities on the synthesized cells: ' + ', '.join(f'{k} {v}%' for k, v in densities.items()))
    print('wire estimates (um): ' + ', '.join(f'{k} {v}' for k, v in wires.items()))


if __name__ == '__main__':
    main()
