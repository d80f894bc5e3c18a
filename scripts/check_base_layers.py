#!/usr/bin/env python3
"""Layer-by-layer XOR of a metal-only change's GDS against its start.

Every layer below Metal1 (wells, diffusion, implants, poly, contacts, fill
cells, boundaries) must be equal. Metal and via layers are compared too and
listed as changed or equal, which gives the masks that the change needs.
"""

import argparse
import re
import sys
from xml.etree import ElementTree

import klayout.db as db

METAL = re.compile(r'^(Metal\d|Via\d|TopMetal\d|TopVia\d)\.')


def kit_names(path):
    """Layer names of the kit's layer properties, by layer and datatype."""
    names = {}
    for entry in ElementTree.parse(path).getroot().iter('properties'):
        name, source = entry.findtext('name'), entry.findtext('source')
        match = re.match(r'^(\d+)/(\d+)', source or '')
        if name and match:
            names[(int(match.group(1)), int(match.group(2)))] = name
    if not names:
        sys.exit(f'{path}: no layer names')
    return names


def read(path):
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        sys.exit(f'{path}: {len(layout.top_cells())} top cells, one expected')
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True, help='GDS of the start layout')
    parser.add_argument('--eco', required=True, help='GDS of the changed layout')
    parser.add_argument('--layers', required=True, help="the kit's layer properties (.lyp), for the names")
    parser.add_argument('--report', help='file for the table of layers')
    parser.add_argument('--bad', help='write a copy of --eco with one poly shape added, and exit')
    args = parser.parse_args()

    eco = read(args.eco)
    if args.bad:
        poly = eco.layer(5, 0)
        box = eco.top_cell().bbox()
        eco.top_cell().shapes(poly).insert(db.Box(box.center().x, box.center().y,
                                                  box.center().x + 130, box.center().y + 1000))
        eco.write(args.bad)
        print(f'base layers: wrote {args.bad} with a GatPoly shape added')
        return

    names = kit_names(args.layers)
    start = read(args.start)
    if start.dbu != eco.dbu:
        sys.exit('base layers: the two files differ in database unit')
    infos = sorted({(i.layer, i.datatype) for layout in (start, eco) for i in layout.layer_infos()})
    store = db.DeepShapeStore()
    lines, base_changed, metal_changed = [], [], []
    for layer, datatype in infos:
        info = db.LayerInfo(layer, datatype)
        regions = []
        for layout in (start, eco):
            index = layout.find_layer(info)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
        difference = (regions[0] ^ regions[1]).merged()
        count = difference.count()
        area = difference.area() * start.dbu * start.dbu
        name = f'{names.get((layer, datatype), "unnamed")} {layer}/{datatype}'
        metal = METAL.match(names.get((layer, datatype), '')) is not None
        lines.append(f'{name:28s} {"metal" if metal else "base ":5s} '
                     f'{"changed" if count else "equal":7s} {count:6d} shapes {area:10.3f} um2')
        if count:
            (metal_changed if metal else base_changed).append(name)
    text = '\n'.join(lines)
    print(text)
    if args.report:
        with open(args.report, 'w') as file:
            file.write(text + '\n')
    print(f'base layers: {len(infos)} layers compared, metal and via layers changed: '
          f'{", ".join(metal_changed) if metal_changed else "none"}')
    if base_changed:
        print(f'base layers: FAILED, layers below Metal1 differ: {", ".join(base_changed)}')
        sys.exit(1)
    print('base layers: every layer below Metal1 is equal')


if __name__ == '__main__':
    main()
