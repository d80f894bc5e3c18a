#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

BOTTOM_ORDER = [('beat_valid', 1), ('beat_data', 96), ('ipatov_index', 10), ('ipatov_amplitude', 25),
                ('report_data', 64), ('report_valid', 1), ('report_ready', 1), ('readback_data', 32),
                ('readback_valid', 1), ('readback_ready', 1)]
LEFT_PORTS = [('clk_core', 1), ('clk_ring', 1), ('rst_core_n', 1), ('rst_ring_n', 1), ('ring_in_data', 8),
              ('ring_in_valid', 1), ('ring_out_data', 8), ('ring_out_valid', 1), ('scan_en', 1), ('scan_in', 9),
              ('scan_out', 9)]
SIGNAL_LAYERS = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5']
CLOCKS = ('clk_core', 'clk_ring')
SPARE_SET = {'sg13g2_inv_2': 2, 'sg13g2_buf_2': 1, 'sg13g2_nand2_2': 2, 'sg13g2_nor2_2': 2, 'sg13g2_xor2_1': 1,
             'sg13g2_mux2_1': 1}
SPARE_TIES = ('sg13g2_tielo', 'sg13g2_tiehi')
SPARE_GROUPS = [f'slice_{phase}' for phase in range(8)] + ['detector', 'sts_gen', 'ring', 'ingress', 'report',
                                                           'readback', 'core_ctrl']
TIE_FANOUT = 8


def expand(ports):
    names = []
    for name, width in ports:
        names += [name] if width == 1 else [f'{name}[{bit}]' for bit in range(width)]
    return names


def unescape(name):
    return name.replace('\\', '')


def region_boxes(entry):
    """A region given as one box or as a list of boxes."""
    if not entry:
        return []
    if isinstance(entry[0], list):
        return [box for box in entry if box]
    return [entry]


def phase_of(name):
    match = re.search(r'\[(\d+)\]', name)
    return int(match.group(1)) if match else None


def read_make_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r'^\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$', line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_pins(paths):
    """Pin directions and sizes of each macro in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                name = words[1]
                masters[name] = {'pins': {}, 'size': (0.0, 0.0)}
            elif name and words[0] == 'SIZE':
                masters[name]['size'] = (float(words[1]), float(words[3]))
            elif name and words[0] == 'PIN':
                pin = words[1]
            elif name and pin and words[0] == 'DIRECTION':
                masters[name]['pins'][pin] = words[1]
            elif name and words[0] == 'END' and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def read_def(path):
    text = Path(path).read_text()
    design = {'components': {}, 'pins': {}, 'nets': {}, 'special_layers': set()}
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    design['units'] = units
    die = re.search(r'DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)', text)
    design['die'] = [int(value) / units for value in die.groups()]

    section = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.M | re.S).group(1)
    for entry in section.split(';'):
        match = re.search(r'-\s+(\S+)\s+(\S+)(.*)', entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r'\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)', rest)
        source = re.search(r'\+\s+SOURCE\s+(\w+)', rest)
        design['components'][unescape(name)] = {
            'master': master,
            'status': place.group(1) if place else 'UNPLACED',
            'x': int(place.group(2)) / units if place else None,
            'y': int(place.group(3)) / units if place else None,
            'orient': place.group(4) if place else None,
            'source': source.group(1) if source else 'NETLIST',
        }

    section = re.search(r'^PINS \d+ ;(.*?)^END PINS', text, re.M | re.S).group(1)
    for entry in section.split(';\n'):
        match = re.search(r'-\s+(\S+)\s+\+\s+NET\s+(\S+)', entry)
        if not match:
            continue
        layer = re.search(r'\+\s+LAYER\s+(\S+)', entry)
        place = re.search(r'\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', entry)
        use = re.search(r'\+\s+USE\s+(\w+)', entry)
        design['pins'][unescape(match.group(1))] = {
            'net': unescape(match.group(2)),
            'layer': layer.group(1) if layer else None,
            'x': int(place.group(2)) / units if place else None,
            'y': int(place.group(3)) / units if place else None,
            'use': use.group(1) if use else 'SIGNAL',
        }

    section = re.search(r'^NETS \d+ ;(.*?)^END NETS', text, re.M | re.S).group(1)
    for entry in section.split(';\n'):
        match = re.search(r'-\s+(\S+)', entry)
        if not match:
            continue
        # A routed DEF lists its wires after the connections
        pins = re.split(r'\s\+\s', entry, maxsplit=1)[0]
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', pins)]
        design['nets'][unescape(match.group(1))] = connections

    special = re.search(r'^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS', text, re.M | re.S)
    if special:
        design['special_layers'] = set(re.findall(r'(?:ROUTED|NEW)\s+(\w+)', special.group(1)))
    return design


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        for net, connections in design['nets'].items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net

    def direction(self, inst, pin):
        if inst == 'PIN':
            return 'INPUT' if self.design['pins'].get(pin, {}).get('use') else None
        master = self.design['components'][inst]['master']
        return self.masters.get(master, {'pins': {}})['pins'].get(pin)

    def driver(self, net):
        for inst, pin in self.design['nets'].get(net, []):
            if inst == 'PIN':
                port_direction = self.port_direction(pin)
                if port_direction == 'INPUT':
                    return inst, pin
            elif self.direction(inst, pin) == 'OUTPUT':
                return inst, pin
        return None

    def port_direction(self, name):
        return self.ports.get(name)

    def is_buffer(self, inst):
        pins = self.masters.get(self.design['components'][inst]['master'], {'pins': {}})['pins']
        return sorted(pins.items()) in ([('A', 'INPUT'), ('X', 'OUTPUT')], [('A', 'INPUT'), ('Y', 'OUTPUT')]) or \
            sorted(p for p in pins if p not in ('VDD', 'VSS')) in (['A', 'X'], ['A', 'Y'])

    def clock_port(self, net):
        for _ in range(64):
            source = self.driver(net)
            if source is None:
                return None
            inst, pin = source
            if inst == 'PIN':
                return pin
            pins = self.masters[self.design['components'][inst]['master']]['pins']
            if 'GCLK' in pins:
                net = self.net_of.get((inst, 'CLK'))
            elif self.is_buffer(inst):
                net = self.net_of.get((inst, 'A'))
            else:
                return None
            if net is None:
                return None
        return None

    def loads_through_buffers(self, net):
        """Load pins of a net, looking through buffers, and ports reached."""
        loads = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.design['nets'].get(current, []):
                if inst == 'PIN':
                    if self.port_direction(pin) == 'OUTPUT':
                        loads.append((inst, pin))
                elif self.direction(inst, pin) == 'INPUT':
                    if self.is_buffer(inst):
                        output = 'X' if (inst, 'X') in self.net_of else 'Y'
                        if (inst, output) in self.net_of:
                            pending.append(self.net_of[(inst, output)])
                    else:
                        loads.append((inst, pin))
        return loads


class Check:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)
            print(f'FAIL {message}')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--floorplan', required=True)
    parser.add_argument('--settings', required=True)
    parser.add_argument('--config', required=True)
    parser.add_argument('--chains', type=int, required=True)
    parser.add_argument('--ceiling', type=float, required=True,
                        help='highest utilization, in percent, of the design in the frozen outline')
    parser.add_argument('--lef', nargs='*')
    parser.add_argument('--used-spares', help='file naming the spare cells that a metal-only change wired, one a line')
    args = parser.parse_args()

    settings = read_make_settings(args.settings)
    config = read_make_settings(args.config)
    plan = json.loads(Path(args.floorplan).read_text())
    platform = Path(os.environ['FLOW_HOME']) / 'platforms' / 'ihp-sg13g2' / 'lef'
    lefs = args.lef or [platform / 'sg13g2_tech.lef', platform / 'sg13g2_stdcell.lef',
                        Path(os.environ['PDK_ROOT']) / 'ihp-sg13g2' / 'libs.ref' / 'sg13g2_sram' / 'lef'
                        / f'{settings["FLOORPLAN_MACRO"]}.lef']
    masters = read_lef_pins(lefs)
    design = read_def(args.def_file)
    netlist = Netlist(design, masters)
    check = Check()

    # Port directions from the DEF's own pin list
    text = Path(args.def_file).read_text()
    netlist.ports = {unescape(name): direction for name, direction in
                     re.findall(r'-\s+(\S+)\s+\+\s+NET\s+\S+\s+\+\s+DIRECTION\s+(\w+)', text)}

    # Outline
    core_left, core_bottom, core_right, core_top = plan['core']
    width = core_right - core_left
    height = core_top - core_bottom
    rows = re.findall(r'^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1', text, re.M)
    check.expect(abs(width / height - 2.0) < 0.002, f'core is {width:.2f} x {height:.2f} um, not 2:1')
    minimum_width = settings['FLOORPLAN_MIN_CORE_WIDTH']
    check.expect(width >= float(minimum_width), f'core width {width:.2f} um is under {minimum_width} um')
    die_left, die_bottom, die_right, die_top = design['die']
    check.expect(die_left <= core_left and die_bottom <= core_bottom and die_right >= core_right and die_top >= core_top,
                 'core lies outside the die')
    check.expect(bool(rows), 'DEF has no rows')

    # Utilization
    # The outline was sized at the target and frozen with the RTL. The band
    # holds on what placement starts from, without the fanout buffers that it
    # removes. The netlist as synthesized, which 2.x counted, and the placed
    # design with its spare cells may fill the outline up to the ceiling.
    target = float(settings['FLOORPLAN_UTILIZATION'])
    tolerance = float(settings['FLOORPLAN_UTILIZATION_TOLERANCE'])
    synthesized = plan.get('utilization_synthesized', plan['utilization'])
    check.expect(target - tolerance <= synthesized <= args.ceiling,
                 f'floorplan utilization {synthesized}% is outside {target - tolerance} to {args.ceiling}% '
                 f'on the netlist as synthesized')
    check.expect(target - tolerance <= plan['utilization'] <= target + tolerance,
                 f'floorplan utilization {plan["utilization"]}% on what placement starts from is outside the band '
                 f'{target - tolerance} to {target + tolerance}%')
    macro = settings['FLOORPLAN_MACRO']
    scan_flop = settings['FLOORPLAN_SCAN_FLOP']
    area = 0.0
    for component in design['components'].values():
        if component['source'] in ('TIMING', 'DIST'):
            continue
        size = masters.get(component['master'], {}).get('size', (0.0, 0.0))
        area += size[0] * size[1]
    placed = 100.0 * area / (width * height)
    check.expect(target - tolerance <= placed <= args.ceiling,
                 f'placed design cells and banks fill {placed:.2f}% of the core, outside {target - tolerance} to {args.ceiling}%')

    # Spare cells: whole sets in every group, inside the group's region,
    # inputs on the group's ties and outputs open
    spares = {name: c for name, c in design['components'].items() if name.startswith('spare_')}
    spare_area = sum(math.prod(masters.get(c['master'], {}).get('size', (0.0, 0.0))) for c in spares.values())
    without_spares = 100.0 * (area - spare_area) / (width * height)
    if 'spare_regions' in plan:
        regions = plan['spare_regions']
    else:
        band = plan.get('bottom_band')
        third = plan.get('free_third')
        backend_band = [third[0]] + band[1:] if band and third else None
        regions = {'detector': [third, backend_band], 'sts_gen': [third, backend_band], 'ring': [third],
                   'ingress': [band], 'report': [band], 'readback': [band], 'core_ctrl': [band]}
        for phase in range(8):
            regions[f'slice_{phase}'] = (region_boxes(plan.get('slices', {}).get(str(phase)))
                                         + region_boxes(plan.get('captures', {}).get(str(phase))))
    members = defaultdict(list)
    for name in spares:
        match = re.match(r'^spare_(\w+?)_(tie_)?\d+$', name)
        members[match.group(1) if match else name].append(name)
    check.expect(set(members) <= set(SPARE_GROUPS),
                 f'spare cells outside the groups: {sorted(set(members) - set(SPARE_GROUPS))}')
    ties = {name for name in spares if spares[name]['master'] in SPARE_TIES}
    used = set()
    if args.used_spares:
        with open(args.used_spares) as file:
            used = {line.strip() for line in file if line.strip()}
        check.expect(used <= set(spares) - ties, f'used spares that are no spare cells: {sorted(used - (set(spares) - ties))}')
    sets = 0
    for group in SPARE_GROUPS:
        if group not in members:
            check.expect(False, f'spare group {group} is missing')
            continue
        kinds = Counter(spares[name]['master'] for name in members[group])
        count = kinds['sg13g2_tielo']
        whole = count > 0 and kinds == Counter({**{cell: count * n for cell, n in SPARE_SET.items()},
                                                **{tie: count for tie in SPARE_TIES}})
        check.expect(whole, f'spare group {group} holds {dict(sorted(kinds.items()))}, not whole sets')
        sets += count if whole else 0
        boxes = [box for box in regions.get(group, []) if box]
        outside, tied_wrong, wired, overloaded = [], [], [], []
        for name in members[group]:
            spare = spares[name]
            size = masters.get(spare['master'], {}).get('size', (0.0, 0.0))
            if spare['x'] is None or not any(x1 - 1e-6 <= spare['x'] and spare['x'] + size[0] <= x2 + 1e-6
                                             and y1 - 1e-6 <= spare['y'] and spare['y'] + size[1] <= y2 + 1e-6
                                             for x1, y1, x2, y2 in boxes):
                outside.append(name)
            if name in used:
                outputs = [pin for pin, direction in masters.get(spare['master'], {'pins': {}})['pins'].items()
                           if direction == 'OUTPUT']
                check.expect(any(len(design['nets'].get(netlist.net_of.get((name, pin)), [])) > 1 for pin in outputs),
                             f'spare {name} is listed as used, but its output drives nothing')
                continue
            for pin, direction in sorted(masters.get(spare['master'], {'pins': {}})['pins'].items()):
                net = netlist.net_of.get((name, pin))
                if direction == 'OUTPUT' and name in ties:
                    loads = [inst for inst, _ in design['nets'].get(net, []) if inst != name]
                    strangers = [inst for inst in loads if inst not in members[group] or inst in ties]
                    if not 0 < len(loads) <= TIE_FANOUT or strangers:
                        overloaded.append(f'{name} ({len(loads)} loads)')
                elif direction == 'OUTPUT' and net is not None and design['nets'].get(net) != [(name, pin)]:
                    wired.append(f'{name}/{pin}')
                elif direction == 'INPUT':
                    source = netlist.driver(net) if net else None
                    if source is None or source[0] not in ties or source[0] not in members[group]:
                        tied_wrong.append(f'{name}/{pin}')
        check.expect(not outside, f'{len(outside)} spare cells of {group} lie outside its region, '
                                  f'such as {outside[:3]}')
        check.expect(not tied_wrong, f'{len(tied_wrong)} spare inputs of {group} are not on a tie of the group, '
                                     f'such as {tied_wrong[:3]}')
        check.expect(not wired, f'{len(wired)} spare outputs of {group} are connected, such as {wired[:3]}')
        check.expect(not overloaded, f'{len(overloaded)} ties of {group} drive more than {TIE_FANOUT} pins or cells '
                                     f'other than the spare inputs of the group, such as {overloaded[:3]}')
    share = float(settings['FLOORPLAN_SPARE_SHARE']) / 100.0
    bank_area = sum(math.prod(masters[macro]['size']) for c in design['components'].values() if c['master'] == macro)
    planned = share * (area - spare_area - bank_area)
    check.expect(0.8 * planned <= spare_area <= 1.2 * planned,
                 f'spare cells take {spare_area:.0f} um2, not within 20% of the planned {planned:.0f} um2')

    # Banks: eight, R0, inside the core, by tile
    macro_width, macro_height = masters[macro]['size']
    banks = {name: c for name, c in design['components'].items() if c['master'] == macro}
    check.expect(len(banks) == 8, f'{len(banks)} banks, not 8')
    halo = float(settings['FLOORPLAN_BANK_HALO'])
    boxes = []
    for name, bank in sorted(banks.items()):
        check.expect(bank['status'] in ('FIXED', 'FIRM'), f'bank {name} is {bank["status"]}, not fixed')
        check.expect(bank['orient'] == 'N', f'bank {name} is turned {bank["orient"]}, not R0')
        x, y = bank['x'], bank['y']
        inside = (x >= core_left - 1e-6 and y >= core_bottom - 1e-6 and x + macro_width <= core_right + 1e-6
                  and y + macro_height <= core_top + 1e-6)
        check.expect(inside, f'bank {name} at ({x}, {y}) is not inside the core')
        phase = phase_of(name)
        if phase is not None and str(phase) in plan['banks']:
            expected = plan['banks'][str(phase)]
            check.expect(abs(x - expected[0]) < 0.01 and abs(y - expected[1]) < 0.01,
                         f'bank {name} at ({x}, {y}) is not on its tile at {expected}')
        else:
            check.expect(False, f'bank {name} has no phase index')
        boxes.append((x - halo, y - halo, x + macro_width + halo, y + macro_height + halo, name))

    # Bank ties
    # A bank's constant pins of one value share a tie per eight pins, in the
    # row under the bank's halo and within its width, and a tie serves no
    # other pin.
    tie_masters = {'sg13g2_tielo': 'low', 'sg13g2_tiehi': 'high'}
    row_height = masters.get('CoreSite', {}).get('size', (0.48, 3.78))[1]
    bank_ties = 0
    bank_tie_pins = 0
    for name, bank in sorted(banks.items()):
        served = defaultdict(list)
        for (inst, pin), net in netlist.net_of.items():
            if inst != name:
                continue
            source = netlist.driver(net)
            if source and source[0] != 'PIN' and design['components'][source[0]]['master'] in tie_masters:
                served[source[0]].append(pin)
        levels = Counter()
        misplaced, strangers, overloaded = [], [], []
        for tie, pins in sorted(served.items()):
            component = design['components'][tie]
            levels[tie_masters[component['master']]] += len(pins)
            loads = [inst for inst, _ in design['nets'][netlist.net_of[(tie, 'L_LO' if component['master'] ==
                                                                          'sg13g2_tielo' else 'L_HI')]] if inst != tie]
            if len(loads) > TIE_FANOUT:
                overloaded.append(f'{tie} ({len(loads)} pins)')
            if any(inst != name for inst in loads):
                strangers.append(tie)
            tie_width = masters.get(component['master'], {}).get('size', (0.0, 0.0))[0]
            edge = bank['y'] - halo
            if component['x'] is None or not (bank['x'] - 1e-6 <= component['x'] <= bank['x'] + macro_width - tie_width
                                              and edge - 2 * row_height - 1e-6 <= component['y'] <= edge - row_height + 1e-6):
                misplaced.append(tie)
        wanted = sum(math.ceil(count / TIE_FANOUT) for count in levels.values())
        check.expect(len(served) == wanted, f'bank {name} has {len(served)} ties on {sum(levels.values())} constant pins, '
                                            f'not {wanted}, one per {TIE_FANOUT} pins of a value')
        check.expect(not overloaded, f'{len(overloaded)} ties of bank {name} drive more than {TIE_FANOUT} pins, '
                                     f'such as {overloaded[:3]}')
        check.expect(not strangers, f'{len(strangers)} ties of bank {name} also drive other cells, such as {strangers[:3]}')
        check.expect(not misplaced, f'{len(misplaced)} ties of bank {name} are not in the row under its halo, '
                                    f'such as {misplaced[:3]}')
        bank_ties += len(served)
        bank_tie_pins += sum(levels.values())

    # Tile rows
    tile_rows = defaultdict(list)
    for name, bank in banks.items():
        tile_rows[round(bank['y'], 2)].append((bank['x'], name))
    minimum = float(settings['FLOORPLAN_MIN_CHANNEL'])
    if plan.get('style') == 'columns':
        # Two columns, bank 2r on the left and 2r + 1 on the right of tile row r from the top
        reach = float(settings['FLOORPLAN_BAND_REACH'])
        middle = 2 * reach + minimum
        check.expect(plan.get('band_reach') == reach,
                     f"floorplan band reach {plan.get('band_reach')} um is not the settings' {reach} um")
        arrangement = []
        for y, row in sorted(tile_rows.items(), reverse=True):
            row.sort()
            arrangement.append([phase_of(name) for _, name in row])
            if len(row) != 2:
                check.expect(False, f'tile row at y={y} holds {[name for _, name in row]}, not two banks')
                continue
            (left, _), (right, _) = row
            check.expect(abs(left - core_left) < 0.01,
                         f"tile row at y={y}: left bank is not flush with the core's left edge")
            check.expect(abs(right + macro_width - core_right) < 0.01,
                         f"tile row at y={y}: right bank is not flush with the core's right edge")
            gap = right - left - macro_width
            check.expect(gap >= middle, f'tile row at y={y}: middle column of {gap:.2f} um is under {middle} um, '
                                        f'the channel and the reach of both bands')
        wanted = [[2 * row, 2 * row + 1] for row in range(4)]
        check.expect(arrangement == wanted, f'banks by phase in the tile rows from the top are {arrangement}, '
                                            f'not {wanted}')
    else:
        # Channels between the banks of each tile row, and outer banks flush
        for y, row in sorted(tile_rows.items()):
            xs = sorted(x for x, _ in row)
            check.expect(abs(xs[0] - core_left) < 0.01, f'tile row at y={y}: first bank is not flush with the core edge')
            if len(xs) == 3:
                check.expect(abs(xs[-1] + macro_width - core_right) < 0.01,
                             f'tile row at y={y}: last bank is not flush with the core edge')
            for left, right in zip(xs, xs[1:]):
                channel = right - left - macro_width
                check.expect(channel >= minimum, f'tile row at y={y}: channel of {channel:.2f} um is under {minimum} um')

    # Keep-outs: no row and no cell of the netlist within a bank's halo
    # Cells that placement adds (SOURCE TIMING) stand where the placer put them
    # until legalization, which has only the rows.
    units = design['units']
    site_width, site_height = masters.get('CoreSite', {}).get('size', (0.48, 3.78))
    blocked_rows = 0
    for x, y, count in rows:
        x1, y1 = int(x) / units, int(y) / units
        x2, y2 = x1 + int(count) * site_width, y1 + site_height
        for bx1, by1, bx2, by2, bank in boxes:
            if x1 < bx2 - 1e-6 and x2 > bx1 + 1e-6 and y1 < by2 - 1e-6 and y2 > by1 + 1e-6:
                blocked_rows += 1
                break
    check.expect(blocked_rows == 0, f'{blocked_rows} rows run through bank keep-outs')
    intruders = []
    for name, component in design['components'].items():
        if component['master'] == macro or component['x'] is None or component['source'] == 'TIMING':
            continue
        size = masters.get(component['master'], {}).get('size', (0.0, 0.0))
        x1, y1 = component['x'], component['y']
        x2, y2 = x1 + size[0], y1 + size[1]
        for bx1, by1, bx2, by2, bank in boxes:
            if x1 < bx2 - 1e-6 and x2 > bx1 + 1e-6 and y1 < by2 - 1e-6 and y2 > by1 + 1e-6:
                intruders.append(f'{name} in the keep-out of {bank}')
                break
    check.expect(not intruders, f'{len(intruders)} cells inside bank keep-outs, such as {intruders[:3]}')
    unplaced = [name for name, c in design['components'].items() if c['status'] == 'UNPLACED']
    check.expect(not unplaced, f'{len(unplaced)} cells are not placed, such as {unplaced[:3]}')

    # Pins: sides and the bottom order
    sides = {}
    for name, pin in design['pins'].items():
        if pin['use'] in ('POWER', 'GROUND'):
            continue
        if pin['x'] is None:
            sides[name] = 'none'
            continue
        distances = {'bottom': pin['y'] - die_bottom, 'top': die_top - pin['y'],
                     'left': pin['x'] - die_left, 'right': die_right - pin['x']}
        sides[name] = min(distances, key=distances.get)
    bottom = expand(BOTTOM_ORDER)
    left = expand(LEFT_PORTS)
    for name in bottom:
        check.expect(sides.get(name) == 'bottom', f'pin {name} is on the {sides.get(name)} edge, not the bottom')
    for name in left:
        check.expect(sides.get(name) == 'left', f'pin {name} is on the {sides.get(name)} edge, not the left')
    others = sorted(set(sides) - set(bottom) - set(left))
    check.expect(not others, f'pins that the plan does not place: {others[:5]}')
    along = [design['pins'][name]['x'] for name in bottom if name in design['pins']]
    check.expect(along == sorted(along) and len(set(along)) == len(along),
                 'bottom pins are not in the front-end order from left to right')
    for name, pin in design['pins'].items():
        if pin['use'] in ('POWER', 'GROUND'):
            check.expect(pin['layer'] == 'TopMetal1', f'supply pin {name} is on {pin["layer"]}, not TopMetal1')
        else:
            check.expect(pin['layer'] in SIGNAL_LAYERS, f'signal pin {name} is on {pin["layer"]}')

    # Routing layers
    check.expect(config.get('MAX_ROUTING_LAYER') == 'Metal5', f'MAX_ROUTING_LAYER is {config.get("MAX_ROUTING_LAYER")}')
    check.expect(config.get('MIN_ROUTING_LAYER') in SIGNAL_LAYERS, f'MIN_ROUTING_LAYER is {config.get("MIN_ROUTING_LAYER")}')
    check.expect('TopMetal2' not in design['special_layers'], 'the power grid uses TopMetal2')

    # Scan chains
    flops = {name for name, c in design['components'].items() if 'SCD' in masters.get(c['master'], {}).get('pins', {})}
    unscanned = [name for name, c in design['components'].items()
                 if 'CLK' in masters.get(c['master'], {}).get('pins', {})
                 and 'Q' in masters.get(c['master'], {}).get('pins', {}) and name not in flops]
    check.expect(not unscanned, f'{len(unscanned)} flops are not scan flops, such as {unscanned[:3]}')
    domain = {}
    for flop in flops:
        net = netlist.net_of.get((flop, 'CLK'))
        domain[flop] = netlist.clock_port(net) if net else None
    unclocked = [flop for flop, clock in domain.items() if clock not in CLOCKS]
    check.expect(not unclocked, f'{len(unclocked)} flops are clocked by neither clock, such as {unclocked[:3]}')

    chained = set()
    found = 0
    for index in range(args.chains):
        port = f'scan_in[{index}]'
        if port not in design['pins']:
            check.expect(False, f'no port {port}')
            continue
        net = design['pins'][port]['net']
        members = []
        end = None
        while True:
            loads = netlist.loads_through_buffers(net)
            scan_loads = [(inst, pin) for inst, pin in loads if pin == 'SCD' and inst in flops]
            outputs = [pin for inst, pin in loads if inst == 'PIN' and pin.startswith('scan_out')]
            if outputs:
                end = outputs[0]
            if len(scan_loads) != 1 or len(members) > len(flops):
                break
            flop = scan_loads[0][0]
            if flop in chained:
                break
            members.append(flop)
            chained.add(flop)
            net = netlist.net_of.get((flop, 'Q'))
            if net is None:
                break
        found += 1
        check.expect(end == f'scan_out[{index}]', f'chain {index} ends at {end}, not scan_out[{index}]')
        check.expect(len(members) > 0, f'chain {index} holds no flop')
        clocks = {domain.get(flop) for flop in members}
        check.expect(len(clocks) == 1, f'chain {index} mixes clocks {sorted(map(str, clocks))}')
        if members:
            last = members[-1]
            d_net = netlist.net_of.get((last, 'D'))
            source = netlist.driver(d_net) if d_net else None
            first_stage = source is not None and source[0] in flops and domain.get(source[0]) != domain.get(last)
            first_stage = first_stage or re.search(r'[./]meta\[\d+\]', last) is not None
            check.expect(not first_stage, f'chain {index} ends on the synchronizer first stage {last}')
        print(f'chain {index}: {len(members)} flops on {"/".join(sorted(map(str, clocks)))}')
    check.expect(found == args.chains, f'{found} chains, not {args.chains}')
    check.expect(chained == flops, f'{len(flops - chained)} scan flops are on no chain')

    print(f'floorplan check: core {width:.2f} x {height:.2f} um, floorplan utilization {plan["utilization"]}% '
          f'on what placement starts from (band {target - tolerance} to {target + tolerance}%), {synthesized}% as '
          f'synthesized, placed {placed:.2f}%, {len(flops)} scan flops')
    print(f'floorplan check: {bank_tie_pins} constant bank pins on {bank_ties} ties')
    print(f'floorplan check: {len(spares)} spare cells in {sets} sets, {spare_area:.0f} um2 '
          f'(planned {planned:.0f} um2), placed {without_spares:.2f}% without them')
    if used:
        print(f'floorplan check: {len(used)} spare cells wired by a change ({", ".join(sorted(used))}), '
              f'{len(spares) - len(ties) - len(used)} left unused')
    if check.failures:
        print(f'floorplan check: {len(check.failures)} failed, {check.passes} passed')
        sys.exit(1)
    print(f'floorplan check: all {check.passes} passed')


if __name__ == '__main__':
    main()
