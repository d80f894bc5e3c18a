#!/usr/bin/env python3
"""Power of the routed block by unit, by kind and along the clock network."""

import argparse
import json
import re
import sys
from array import array
from collections import Counter, defaultdict

MIN_ANNOTATED = 95.0
CLOCKS = ('clk_core', 'clk_ring')

UNITS = [f'slice {j}' for j in range(8)] + [
    'banks', 'detector', 'STS generator', 'ring interface', 'ingress', 'report and readback',
    'core control', 'spares', 'top level', 'clock root', 'scan enable tree', 'fill and antenna']

KINDS = ['clock tree buffers', 'clock gates', 'register clock pins', 'registers, data part',
         'combinational', 'hold buffers', 'SRAMs', 'other']

# Units by instance path
# The netlist is flat, and every cell that synthesis made keeps its module's
# path. The top module's own cells (reset register, bank read mux, ties) have
# none, and neither have the cells that the layout added.
NAMED_UNITS = [
    (re.compile(r'gen_phase\[\d\]\.u_slice\.u_bank\.'), 'banks'),
    (re.compile(r'gen_phase\[(\d)\]\.u_slice\.'), 'slice {}'),
    (re.compile(r'u_detector\.'), 'detector'),
    (re.compile(r'u_sts_gen\.'), 'STS generator'),
    (re.compile(r'u_ring_if\.'), 'ring interface'),
    (re.compile(r'u_ingress\.'), 'ingress'),
    (re.compile(r'u_(report|readback)\.'), 'report and readback'),
    (re.compile(r'u_core_ctrl\.'), 'core control'),
    (re.compile(r'spare_'), 'spares'),
    (re.compile(r'(FILLER|ANTENNA)_'), 'fill and antenna'),
    (re.compile(r'(_\d+_(_\d+)?|[a-z_]+(\[\d+\])?\$_[A-Z0-9_]+)$'), 'top level'),
]
INSERTED = re.compile(r'(clkbuf_|bank_((read_|write_)?clock_|trunk_|trim_clock|tie_)|report_valid_clock_|scan_en_buffer_|'
                      r'(hold|rebuffer|fanout|input|output|load_slew|max_cap|remap)\d+$)')

CELL_TYPES = [
    (re.compile(r'RM_'), 'sram'),
    (re.compile(r'sg13g2_s?lgcp_'), 'gate'),
    (re.compile(r'sg13g2_(s?dfr|dlh|dll|sdl)'), 'register'),
    (re.compile(r'sg13g2_(buf|inv|dlygate)'), 'buffer'),
    (re.compile(r'sg13g2_(tiehi|tielo|fill|decap|antenna)'), 'physical'),
    (re.compile(r'sg13g2_(a\d|o\d|nand|nor|and|or|xor|xnor|mux)'), 'logic'),
]


def stop(message):
    sys.exit(f'power split: {message}')


def unescape(name):
    return re.sub(r'\\(.)', r'\1', name)


def cell_type(instance, cell):
    for pattern, kind in CELL_TYPES:
        if pattern.match(cell):
            return kind
    stop(f'cannot classify instance {instance}: cell {cell} is of no known kind')


# Netlist
class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = defaultdict(list)
        self.driver = {}
        self.loads = defaultdict(list)
        self.ports = {}
        with open(path) as file:
            next(file)
            for line in file:
                instance, cell, pin, direction, net = line.rstrip('\n').split('\t')
                if cell == 'port':
                    self.ports[pin] = direction
                    if direction == 'input':
                        self.driver[net] = ('', pin)
                    else:
                        self.loads[net].append(('', pin))
                    continue
                self.cells[instance] = cell
                self.pins[instance].append((pin, direction, net))
                if not net:
                    continue
                if direction == 'output':
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        self.types = {name: cell_type(name, cell) for name, cell in self.cells.items()}

    def net(self, instance, pin):
        for name, _, net in self.pins[instance]:
            if name == pin:
                return net
        return ''

    def outputs(self, instance):
        return [net for _, direction, net in self.pins[instance] if direction == 'output' and net]

    def inputs(self, instance):
        return [net for _, direction, net in self.pins[instance] if direction == 'input' and net]


# Clock network
# Every net from a clock port through buffers, with the segment (from the
# root, below a branch gate or below a clock gate) and the nearest gate above
# it. A branch gate clocks only other gates.
BRANCH_GATE = re.compile(r'branch_gate\.u_cell$')
CLOCK_STAGES = {'root': 'root to branch gates', 'branch': 'branch gates to gates', 'below': 'gates to registers'}

class ClockNetwork:
    def __init__(self, netlist):
        self.nets = {}
        self.register_gate = {}
        self.register_clock = {}
        self.sram_pins = []
        self.gates = {}
        self.branches = set()
        self.stray = []
        for clock in CLOCKS:
            stack = [(clock, 'root', None)]
            while stack:
                net, segment, gate = stack.pop()
                if net in self.nets:
                    stop(f'clock net {net} is reached twice')
                self.nets[net] = (clock, segment, gate)
                for instance, pin in netlist.loads.get(net, []):
                    kind = netlist.types.get(instance)
                    if kind == 'buffer':
                        stack += [(out, segment, gate) for out in netlist.outputs(instance)]
                    elif kind == 'gate' and pin == 'CLK':
                        self.gates[instance] = (clock, gate)
                        below = 'below'
                        if BRANCH_GATE.search(instance):
                            self.branches.add(instance)
                            below = 'branch'
                        stack += [(out, below, instance) for out in netlist.outputs(instance)]
                    elif kind == 'register' and pin in ('CLK', 'GATE'):
                        self.register_gate[instance] = gate
                        self.register_clock[instance] = (clock, segment)
                    elif kind == 'sram' and pin.endswith('_CLK'):
                        self.sram_pins.append((instance, pin, clock))
                    else:
                        self.stray.append((net, instance, pin))


# Activity
def read_saif(path):
    with open(path) as file:
        text = file.read()
    start = text.index('(INSTANCE')
    head = text[:start]
    duration = int(re.search(r'\(DURATION (\d+)\)', head).group(1))
    nets = {}
    for match in re.finditer(r'^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)', text[start:], re.M):
        nets[unescape(match.group(1))] = tuple(int(value) for value in match.group(2, 3, 4, 5))
    return head, duration, nets


def saif_escape(name):
    return re.sub(r'([\[\]])', r'\\\1', name)


def write_pin_saif(path, head, nets, netlist, keep):
    with open(path, 'w') as file:
        file.write(head)
        file.write('(INSTANCE korcula_rrx_tb\n(INSTANCE dut\n(NET\n')
        for port in sorted(netlist.ports):
            if port in nets:
                file.write(state_line(port, nets[port], keep('', port, port)))
        file.write(')\n')
        for instance in sorted(netlist.pins):
            lines = [state_line(pin, nets[net], keep(instance, pin, net))
                     for pin, _, net in netlist.pins[instance] if net in nets]
            if lines:
                file.write(f'(INSTANCE {saif_escape(instance)}\n(NET\n{"".join(lines)})\n)\n')
        file.write(')\n)\n)\n')


def state_line(name, state, toggles):
    t0, t1, tx, tc = state
    return f'({saif_escape(name)} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc if toggles else 0}))\n'


# The power analysis reads three pin activities: as simulated, with only the
# clock pins toggling, and with the registers' data inputs toggling too. A
# register's clock pin is its internal power in the second, and its data
# inputs what the third adds to that.
def activity(args):
    netlist = Netlist(args.connectivity)
    clocks = ClockNetwork(netlist)
    head, _, nets = read_saif(args.saif)
    connected = {net for pins in netlist.pins.values() for _, _, net in pins if net}
    missing = sorted(connected - set(nets))
    if missing:
        print(f'activity: {len(missing)} nets have no activity, such as {missing[:3]}')

    def clock_pin(instance, pin, net):
        return net in clocks.nets

    def data_input(instance, pin, net):
        return net in clocks.nets or (netlist.types.get(instance) == 'register' and pin in ('D', 'SCD'))

    write_pin_saif(args.pins, head, nets, netlist, lambda instance, pin, net: True)
    write_pin_saif(args.clocks_only, head, nets, netlist, clock_pin)
    write_pin_saif(args.data_inputs, head, nets, netlist, data_input)
    print(f'activity: {len(connected) - len(missing)} nets on {sum(len(p) for p in netlist.pins.values())} pins, '
          f'{len(clocks.nets)} of them clock nets')


# Activity over a time window
def to_ps(value_ns):
    return None if value_ns is None else round(float(value_ns) * 1000)


def waveform_scope(file, scope='dut'):
    names = defaultdict(list)
    depth, inside = 0, False
    for line in file:
        if line.startswith('$scope'):
            depth += 1
            inside = depth == 2 and line.split()[2] == scope
        elif line.startswith('$upscope'):
            depth -= 1
            inside = inside and depth == 2
        elif line.startswith('$var') and inside and depth == 2:
            fields = line.split()
            width, code, name = int(fields[2]), fields[3], unescape(fields[4].lstrip('\\'))
            if width == 1:
                names[code].append([name])
            elif fields[5].startswith('['):
                high, low = (int(value) for value in fields[5][1:-1].split(':'))
                step = -1 if high >= low else 1
                names[code].append([f'{name}[{high + step * i}]' for i in range(width)])
        elif line.startswith('$enddefinitions'):
            return names
    stop('the waveform has no end of definitions')


# Time in each state and 0-1 toggles of every net of the design, from start
# to end in ps. A toggle at the end itself counts only when the window runs
# to the end of the waveform, so that windows that meet share no toggle.
def window_activity(path, start, end):
    file = open(path)
    names = waveform_scope(file)
    widths = {code: len(bits[0]) for code, bits in names.items()}
    value, since = {}, {}
    spent = {code: [[0, 0, 0] for _ in range(widths[code])] for code in names}
    toggles = {code: [0] * widths[code] for code in names}
    slot = {'0': 0, '1': 1}
    time = 0

    def change(code, new):
        old = value.get(code)
        value[code] = new
        if old is None:
            since[code] = time
            return
        low, high = max(since[code], start), time if end is None else min(time, end)
        if high > low:
            for bit, state in enumerate(old):
                spent[code][bit][slot.get(state, 2)] += high - low
        since[code] = time
        if time < start:
            return
        counts = toggles[code]
        for bit, (before, after) in enumerate(zip(old, new)):
            if before != after and before in '01' and after in '01':
                counts[bit] += 1

    for line in file:
        first = line[0]
        if first == '#':
            time = int(line[1:])
            if end is not None and time >= end:
                break
        elif first in '01xzXZ':
            code = line[1:].rstrip('\n')
            if code in names:
                change(code, first.lower())
        elif first == 'b':
            bits, code = line[1:].split()
            if code in names:
                pad = bits[0] if bits[0] in 'xzXZ' else '0'
                change(code, bits.lower().rjust(widths[code], pad))
    last = time
    file.close()
    if end is not None and last < end:
        stop(f'the window {start / 1000:.3f} to {end / 1000:.3f} ns ends after the waveform, which ends at '
             f'{last / 1000:.3f} ns')
    stop_time = last if end is None else end
    if start >= stop_time:
        stop(f'the window starts at {start / 1000:.3f} ns, not before its end at {stop_time / 1000:.3f} ns')
    nets = {}
    for code, aliases in names.items():
        low, high = max(since.get(code, stop_time), start), stop_time
        for bit, state in enumerate(value.get(code, '')):
            if high > low:
                spent[code][bit][slot.get(state, 2)] += high - low
        for bits in aliases:
            for bit, name in enumerate(bits):
                t0, t1, tx = spent[code][bit]
                nets[name] = (t0, t1, tx, toggles[code][bit])
    return stop_time - start, nets


def window(args):
    start, end = to_ps(args.from_ns) or 0, to_ps(args.to_ns)
    if start < 0:
        stop(f'the window starts at {args.from_ns} ns, before the waveform')
    head, _, whole = read_saif(args.saif)
    duration, nets = window_activity(args.vcd, start, end)
    missing = sorted(set(whole) - set(nets))
    if missing:
        stop(f'the waveform lacks {len(missing)} nets of the activity file, such as {missing[:3]}')
    if not nets.get('clk_core', (0, 0, 0, 0))[3]:
        stop(f'clk_core does not toggle in the window {start / 1000:.3f} to {(start + duration) / 1000:.3f} ns')
    head = re.sub(r'\(DURATION \d+\)', f'(DURATION {duration})', head)
    with open(args.out, 'w') as file:
        file.write(head)
        file.write('(INSTANCE korcula_rrx_tb\n(INSTANCE dut\n(NET\n')
        for name in whole:
            file.write(state_line(name, nets[name], True))
        file.write(')\n)\n)\n)\n')
    toggles = sum(nets[name][3] for name in whole)
    print(f'window: {start / 1000:.3f} to {(start + duration) / 1000:.3f} ns, {len(whole)} nets, {toggles} toggles')
    if args.compare:
        differ = [name for name in whole if nets[name] != whole[name]]
        if differ:
            stop(f'{len(differ)} nets differ from the activity file, such as '
                 f'{[(name, nets[name], whole[name]) for name in differ[:3]]}')
        print('window: every net agrees with the activity file')


# Power
def read_annotation(path):
    counts = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) == 2 and fields[1].isdigit():
                counts[fields[0]] = int(fields[1])
    if 'unannotated' not in counts:
        stop(f'{path} holds no annotation counts')
    annotated = sum(value for key, value in counts.items() if key != 'unannotated')
    total = annotated + counts['unannotated']
    share = 100.0 * annotated / total if total else 0.0
    if share < MIN_ANNOTATED:
        stop(f'activity annotated on {share:.1f}% of pins ({annotated} of {total}), below {MIN_ANNOTATED:.0f}%')
    return annotated, total, share


def read_instances(path):
    power = {}
    with open(path) as file:
        next(file)
        for line in file:
            instance, cell, internal, switching, leakage = line.rstrip('\n').split('\t')
            power[instance] = (cell, float(internal) * 1e3, float(switching) * 1e3, float(leakage) * 1e3)
    return power


class Split:
    def __init__(self, netlist, clocks, power, clock_power, input_power):
        self.netlist = netlist
        self.clocks = clocks
        self.power = power
        self.clock_power = clock_power
        self.input_power = input_power
        self.load_unit_cache = {}
        self.units = {}
        self.kinds = {}
        for instance, (cell, *_) in power.items():
            self.units[instance] = self.unit(instance, cell)
        for instance, (cell, *_) in power.items():
            self.kinds[instance] = self.kind(instance, cell)

    def named_unit(self, instance):
        for pattern, unit in NAMED_UNITS:
            match = pattern.match(instance)
            if match:
                return unit.format(*match.groups()) if '{}' in unit else unit
        if INSERTED.match(instance):
            return None
        stop(f'cannot classify instance {instance}: its name belongs to no unit and to no cell the layout adds')

    # A clock tree or hold buffer that the layout added belongs to the one unit
    # it drives. Any other added cell extends its driver's net, so it belongs
    # to the unit that drives it, or, behind a port, to the one it drives.
    def unit(self, instance, cell):
        named = self.named_unit(instance)
        if named is not None:
            return named
        clock = any(net in self.clocks.nets for net in self.netlist.outputs(instance))
        if clock or re.match(r'hold\d+$', instance):
            units = self.load_units(instance)
            if len(units) == 1:
                return units.pop()
            if clock:
                return 'clock root'
        units = self.driver_units(instance)
        if len(units) == 1:
            return units.pop()
        units = self.load_units(instance)
        if len(units) == 1:
            return units.pop()
        if self.on_scan_enable(instance):
            return 'scan enable tree'
        return 'top level'

    def load_units(self, instance):
        if instance in self.load_unit_cache:
            return set(self.load_unit_cache[instance])
        units = set()
        for net in self.netlist.outputs(instance):
            for load, _ in self.netlist.loads.get(net, []):
                if not load:
                    continue
                named = self.named_unit(load)
                units |= {named} if named is not None else self.load_units(load)
        self.load_unit_cache[instance] = frozenset(units)
        return units

    def driver_units(self, instance, seen=None):
        seen = set() if seen is None else seen
        units = set()
        for net in self.netlist.inputs(instance):
            driver, _ = self.netlist.driver.get(net, ('', ''))
            if not driver or driver in seen:
                continue
            seen.add(driver)
            named = self.named_unit(driver)
            if named is not None:
                units.add(named)
            elif self.netlist.types[driver] != 'physical':
                units |= self.driver_units(driver, seen)
        return units

    def on_scan_enable(self, instance):
        seen = set()
        while instance and instance not in seen:
            seen.add(instance)
            nets = self.netlist.inputs(instance)
            if not nets:
                return False
            driver, pin = self.netlist.driver.get(nets[0], ('', ''))
            if not driver:
                return pin == 'scan_en'
            instance = driver
        return False

    def kind(self, instance, cell):
        kind = self.netlist.types.get(instance) or cell_type(instance, cell)
        if kind == 'sram':
            return 'SRAMs'
        if kind == 'gate':
            return 'clock gates'
        if kind == 'register':
            return 'registers'
        if kind == 'physical':
            return 'other'
        if re.match(r'hold\d+$', instance):
            return 'hold buffers'
        if kind == 'buffer' and any(net in self.clocks.nets for net in self.netlist.outputs(instance)):
            return 'clock tree buffers'
        return 'combinational'

    # Parts of an instance: (kind, internal, switching, leakage) in mW. A
    # register's clock pin is its internal power with only the clocks toggling.
    def parts(self, instance):
        _, internal, switching, leakage = self.power[instance]
        kind = self.kinds[instance]
        if kind != 'registers':
            return [(kind, internal, switching, leakage)]
        clock_pin = self.clock_power[instance][1]
        return [('register clock pins', clock_pin, 0.0, 0.0),
                ('registers, data part', internal - clock_pin, switching, leakage)]

    def register_parts(self, instance):
        _, internal, switching, leakage = self.power[instance]
        clock_pin = self.clock_power[instance][1]
        inputs = self.input_power[instance][1] - clock_pin
        return clock_pin, inputs, internal - clock_pin - inputs + switching + leakage

    def total(self, instance):
        _, internal, switching, leakage = self.power[instance]
        return internal + switching + leakage


def add(table, key, values):
    row = table.setdefault(key, [0, 0.0, 0.0, 0.0])
    row[0] += 1
    for index, value in enumerate(values, 1):
        row[index] += value


def breakdowns(split):
    by_unit, by_kind, matrix = {}, {}, defaultdict(float)
    for instance in split.power:
        unit = split.units[instance]
        parts = split.parts(instance)
        add(by_unit, unit, [sum(part[i] for part in parts) for i in (1, 2, 3)])
        for kind, internal, switching, leakage in parts:
            add(by_kind, kind, (internal, switching, leakage))
            matrix[(unit, kind)] += internal + switching + leakage
    for unit in by_unit:
        if unit not in UNITS:
            stop(f'unit {unit} is not in the table of units')
    return by_unit, by_kind, matrix


def clock_tree(split, duty_nets):
    netlist, clocks = split.netlist, split.clocks
    rows = {}
    for clock in CLOCKS:
        for stage in CLOCK_STAGES.values():
            rows[(clock, stage)] = {'buffers': 0.0, 'gates': 0.0, 'net switching': 0.0, 'register clock pins': 0.0}
    for instance in split.power:
        kind = split.kinds[instance]
        outputs = netlist.outputs(instance) if instance in netlist.pins else []
        clock_outputs = [net for net in outputs if net in clocks.nets]
        _, internal, switching, leakage = split.power[instance]
        if kind == 'clock gates' and instance in clocks.gates:
            clock = clocks.gates[instance][0]
            stage = CLOCK_STAGES['branch' if instance in clocks.branches else 'below']
            rows[(clock, stage)]['gates'] += internal + leakage
            rows[(clock, stage)]['net switching'] += switching
        elif clock_outputs:
            clock, segment, _ = clocks.nets[clock_outputs[0]]
            rows[(clock, CLOCK_STAGES[segment])]['buffers'] += internal + leakage
            rows[(clock, CLOCK_STAGES[segment])]['net switching'] += switching
        elif kind == 'registers' and instance in clocks.register_clock:
            clock, segment = clocks.register_clock[instance]
            rows[(clock, CLOCK_STAGES[segment])]['register clock pins'] += split.clock_power[instance][1]
    gates = []
    registers_behind = Counter(gate for gate in clocks.register_gate.values() if gate)
    subtree = defaultdict(float)
    for instance in split.power:
        if instance not in netlist.pins:
            continue
        outputs = [net for net in netlist.outputs(instance) if net in clocks.nets]
        if split.kinds[instance] == 'clock gates' and instance in clocks.gates:
            subtree[instance] += split.total(instance)
        elif outputs and clocks.nets[outputs[0]][2]:
            subtree[clocks.nets[outputs[0]][2]] += split.total(instance)
        elif split.kinds[instance] == 'registers' and clocks.register_gate.get(instance):
            subtree[clocks.register_gate[instance]] += split.clock_power[instance][1]

    def sinks_of(net, through, memo):
        if net not in memo:
            sinks = []
            for load, pin in netlist.loads.get(net, []):
                kind = netlist.types.get(load)
                if kind == 'buffer' or (kind == 'gate' and pin == 'CLK' and through(load)):
                    for out in netlist.outputs(load):
                        sinks += sinks_of(out, through, memo)
                elif kind in ('gate', 'register', 'sram'):
                    sinks.append(load)
            memo[net] = sinks
        return memo[net]

    # Each buffer of the tree from the root, and each branch gate with the
    # tree below it, is shared out equally among the gates, ungated registers
    # and SRAM clock pins below it. For the registers, every cell of the clock
    # network is shared out equally among the registers and SRAM clock pins
    # below it.
    root_share = defaultdict(float)
    register_share = defaultdict(float)
    gate_memo, register_memo = {}, {}
    for instance in split.power:
        outputs = [net for net in netlist.outputs(instance) if net in clocks.nets] if instance in netlist.pins else []
        if not outputs:
            continue
        gate = split.kinds[instance] == 'clock gates'
        if clocks.nets[outputs[0]][1] in ('root', 'branch') and (not gate or instance in clocks.branches):
            sinks = sinks_of(outputs[0], lambda load: load in clocks.branches, gate_memo)
            for sink in sinks:
                root_share[sink] += split.total(instance) / len(sinks)
        sinks = sinks_of(outputs[0], lambda load: True, register_memo)
        for sink in sinks:
            register_share[sink] += split.total(instance) / len(sinks)
    for gate, (clock, parent) in clocks.gates.items():
        clock_toggles = duty_nets[clock][3]
        gated = netlist.outputs(gate)
        toggles = duty_nets.get(gated[0], (0, 0, 0, 0))[3] if gated else 0
        gates.append({
            'gate': gate, 'unit': split.units[gate], 'clock': clock, 'parent': parent,
            'branch': gate in clocks.branches, 'registers': registers_behind[gate],
            'duty': toggles / clock_toggles if clock_toggles else 0.0,
            'power_mw': subtree[gate], 'root_mw': root_share[gate]})
    return rows, gates, root_share, register_share


# Beat cycles
# A cycle runs from one rising edge of clk_core to the next. The simulation
# has no cell delay, so everything a clock edge starts changes at the time of
# the edge, and each toggle belongs to the cycle of the edge before it.
class Cycles:
    def __init__(self, path, tracked, watch, clock='clk_core', start=0, end=None):
        self.ids = defaultdict(list)
        self.widths = {}
        self.toggles = {}
        self.samples = defaultdict(list)
        self.rises = defaultdict(bytearray)
        self.start, self.end = start, end
        self.edges = 0
        self.cycles = 0
        self.read(path, set(tracked) | set(watch.values()) | {clock}, watch, clock)

    def read(self, path, tracked, watch, clock):
        codes = {}
        depth, in_dut = 0, False
        file = open(path)
        for line in file:
            if line.startswith('$scope'):
                depth += 1
                in_dut = depth == 2 and line.split()[2] == 'dut'
            elif line.startswith('$upscope'):
                depth -= 1
                in_dut = in_dut and depth == 2
            elif line.startswith('$var') and in_dut and depth == 2:
                fields = line.split()
                width, code, name = int(fields[2]), fields[3], unescape(fields[4].lstrip('\\'))
                if width == 1 and name in tracked:
                    self.ids[code].append(name)
                    codes[name] = code
                elif width > 1 and fields[5].startswith('['):
                    high, low = (int(value) for value in fields[5][1:-1].split(':'))
                    step = -1 if high >= low else 1
                    bits = [f'{name}[{high + step * i}]' for i in range(width)]
                    if any(bit in tracked for bit in bits):
                        self.ids[code].append(bits)
                        self.widths[code] = width
            elif line.startswith('$enddefinitions'):
                break
        if clock not in codes:
            stop(f'the waveform has no {clock}')
        self.watch = {key: codes.get(net) for key, net in watch.items()}
        for names in self.ids.values():
            for name in names:
                for bit in (name if isinstance(name, list) else [name]):
                    self.toggles[bit] = array('i')
        values = {}
        block = []
        cycle = -1
        time = 0
        for line in file:
            first = line[0]
            if first == '#':
                cycle = self.settle(block, values, cycle, codes[clock], time)
                block = []
                time = int(line[1:])
                if self.end is not None and time >= self.end and cycle > self.edges:
                    break
            elif first in '01xzXZ':
                code = line[1:].rstrip('\n')
                if code in self.ids:
                    block.append((code, first))
            elif first == 'b':
                value, code = line[1:].split()
                if code in self.ids:
                    block.append((code, value.rjust(self.widths[code], value[0] if value[0] in 'xz' else '0')))
        else:
            self.settle(block, values, cycle, codes[clock], time)
        file.close()
        if not self.edges:
            stop(f'the window from {self.start / 1000:.3f} ns holds no rising edge of {clock}')
        self.cycles = self.edges

    # Registers sampled at an edge hold the values from before it, so a block
    # of changes at one time is applied after the samples are taken. Cycles
    # are numbered from the window's first edge. The rises of the cycle after
    # the window are kept too, for the registers that load at its edge.
    def settle(self, block, values, cycle, clock_code, time):
        inside = time >= self.start
        counting = inside and (self.end is None or time < self.end)
        if inside and any(code == clock_code and value == '1' and values.get(code) == '0' for code, value in block):
            cycle += 1
            if counting:
                self.edges += 1
                for key, code in self.watch.items():
                    self.samples[key].append(values.get(code, 'x'))
        group = max(cycle, 0)
        for code, value in block:
            old = values.get(code)
            values[code] = value
            if old is None or not inside:
                continue
            for names in self.ids[code]:
                if isinstance(names, list):
                    for bit, (before, after) in enumerate(zip(old, value)):
                        if counting and before != after and before in '01' and after in '01':
                            self.toggles[names[bit]].append(group)
                elif old != value and old in '01' and value in '01':
                    if counting:
                        self.toggles[names].append(group)
                    if value == '1':
                        rises = self.rises[names]
                        if len(rises) <= group:
                            rises.extend(bytes(group + 1 - len(rises)))
                        rises[group] = 1
        return cycle

    def flag(self, net, shift=0):
        rises = self.rises[net]
        flags = bytearray(self.cycles)
        for cycle in range(self.cycles):
            source = cycle + shift
            if 0 <= source < len(rises) and rises[source]:
                flags[cycle] = 1
        return flags

    def idle_share(self, net, flags):
        toggles = self.toggles.get(net)
        if not toggles:
            return None
        idle = sum(1 for cycle in toggles if not flags[cycle])
        return idle / len(toggles)


def broadcast_sets(netlist):
    types = netlist.types
    sources = sorted(name for name, kind in netlist.types.items()
                     if kind == 'register' and re.match(r'u_ingress\.port_data\[\d+\]', name))
    repeaters, sinks = set(), set()
    stack = [net for name in sources for net in netlist.outputs(name)]
    while stack:
        net = stack.pop()
        for load, pin in netlist.loads.get(net, []):
            if load and types[load] == 'buffer':
                repeaters.add(load)
                stack += netlist.outputs(load)
            elif load and types[load] == 'register' and pin == 'D':
                sinks.add(load)
    inputs = set()
    stack = [netlist.net(name, 'D') for name in sources]
    while stack:
        driver, _ = netlist.driver.get(stack.pop(), ('', ''))
        if driver and types[driver] == 'buffer':
            inputs.add(driver)
            stack += netlist.inputs(driver)
    return sources, repeaters, sinks, inputs


# A tap's gate, and from release 3.0 the gate of its upper half
TAP_GATE = re.compile(r'g_tap\[\d+\]\.u_(upper_)?gate\.u_cell$')
UPPER_GATE = re.compile(r'g_tap\[\d+\]\.u_upper_gate\.u_cell$')


def accumulator_sets(netlist, slice_index):
    prefix = f'gen_phase[{slice_index}].u_slice.'
    registers = {name for name, kind in netlist.types.items()
                 if kind == 'register' and name.startswith(prefix + 'g_tap[') and '.sum_' in name}
    gates = {name for name in netlist.cells if TAP_GATE.match(name[len(prefix):]) and name.startswith(prefix)}

    def cone(pins):
        cells, stack = set(), [netlist.net(name, pin) for name, pin in pins]
        while stack:
            driver, _ = netlist.driver.get(stack.pop(), ('', ''))
            if driver and netlist.types[driver] in ('logic', 'buffer') and driver not in cells:
                cells.add(driver)
                stack += netlist.inputs(driver)
        return cells

    own = cone([(name, 'D') for name in registers])
    others = []
    for name, cell_kind in netlist.types.items():
        if name in registers:
            continue
        if cell_kind == 'register':
            others += [(name, 'D'), (name, 'SCD')]
        elif cell_kind == 'gate':
            others.append((name, 'GATE'))
        elif cell_kind == 'sram':
            others += [(name, pin) for pin, direction, _ in netlist.pins[name] if direction == 'input']
    shared = cone([(name, pin) for name, pin in others if netlist.net(name, pin)])
    return registers, gates, own - shared


# A toggle at a register's data input belongs to a beat when the register
# takes it at the next edge, which input_flags marks.
def idle_power(split, cycles, instances, flags, every_cycle=(), input_flags=None):
    netlist = split.netlist
    idle_cycles = sum(1 for flag in flags if not flag) / len(flags)
    total = idle = 0.0
    for instance in instances:
        _, internal, switching, leakage = split.power[instance]
        outputs = netlist.outputs(instance)
        output_share = cycles.idle_share(outputs[0], flags) if outputs else None
        output_share = 0.0 if output_share is None else output_share
        if split.kinds[instance] == 'registers':
            clock_pin, inputs, rest = split.register_parts(instance)
            clock_share = cycles.idle_share(netlist.net(instance, 'CLK'), flags) or 0.0
            input_share = cycles.idle_share(netlist.net(instance, 'D'), input_flags or flags) or 0.0
            parts = [(clock_pin, clock_share), (inputs, input_share), (rest - leakage, output_share)]
        elif instance in every_cycle:
            parts = [(internal, idle_cycles), (switching, output_share)]
        else:
            parts = [(internal + switching, output_share)]
        parts.append((leakage, idle_cycles))
        total += sum(value for value, _ in parts)
        idle += sum(value * share for value, share in parts)
    return total, idle


def beat_analysis(split, vcd, nets, duration, edges, root_share, start=0, end=None):
    netlist, clocks = split.netlist, split.clocks
    sources, repeaters, sinks, inputs = broadcast_sets(netlist)
    port_gate = 'u_ingress.u_port_gate.u_cell'
    beat_gates = [f'gen_phase[{j}].u_slice.u_beat_gate.u_cell' for j in range(8)]
    below = defaultdict(set)
    for instance in netlist.cells:
        outputs = [net for net in netlist.outputs(instance) if net in clocks.nets]
        if outputs and clocks.nets[outputs[0]][2] and netlist.types[instance] == 'buffer':
            below[clocks.nets[outputs[0]][2]].add(instance)
    accumulators = [accumulator_sets(netlist, j) for j in range(8)]

    groups = {
        'beat inputs to the port register': (inputs, 'input', None),
        'port data registers': (set(sources), 'port', 'input'),
        'port gate and its clock buffers': ({port_gate} | below[port_gate], 'port', None),
        'broadcast repeaters': (repeaters, 'port', None),
        'slice entry sample registers': (sinks, 'entry', 'entry ahead'),
        'slice beat gates and their clock buffers': (set(beat_gates).union(*(below[g] for g in beat_gates)), 'entry',
                                                     None),
    }
    tracked = {'clk_core'}
    every = {port_gate, *beat_gates}
    for j, (registers, gates, logic) in enumerate(accumulators):
        every |= gates
        for instance in registers | gates | logic | set().union(*(below[g] for g in gates)):
            tracked.update(netlist.outputs(instance))
            tracked.update((netlist.net(instance, 'CLK'), netlist.net(instance, 'D')))
    for members, _, _ in groups.values():
        for instance in members:
            tracked.update(netlist.outputs(instance))
            tracked.update((netlist.net(instance, 'CLK'), netlist.net(instance, 'D')))
    tracked.update(netlist.outputs(port_gate))
    tracked.update(net for gate in beat_gates for net in netlist.outputs(gate))

    # The segment is in the top two address bits: 7 and 6 of the 256-word
    # bank, 5 and 4 of the 64-word bank
    srams = sorted(name for name, kind in netlist.types.items() if kind == 'sram')
    watch = {}
    segment_bits = {}
    for sram in srams:
        width = max((int(bit) for name, _, _ in netlist.pins[sram]
                     for bit in re.findall(r'^A_ADDR\[(\d+)\]$', name)), default=-1) + 1
        if width < 2:
            stop(f'{sram} has no A_ADDR bus')
        segment_bits[sram] = (f'ADDR[{width - 1}]', f'ADDR[{width - 2}]')
        for pin in ('A_MEN', 'A_WEN', 'A_REN', 'B_MEN', 'B_WEN', 'B_REN'):
            watch[(sram, pin)] = netlist.net(sram, pin)
        for port in 'AB':
            for bit in segment_bits[sram]:
                watch[(sram, f'{port}_{bit}')] = netlist.net(sram, f'{port}_{bit}')
    tracked.update(watch.values())
    cycles = Cycles(vcd, tracked, watch, start=start, end=end)

    port_load = cycles.flag(netlist.outputs(port_gate)[0])
    results = {'cycles': cycles.cycles, 'beats_at_port': sum(port_load), 'structures': []}
    flags = {'port': port_load, 'input': cycles.flag(netlist.outputs(port_gate)[0], 1)}
    entry = [cycles.flag(netlist.outputs(gate)[0]) for gate in beat_gates]
    flags['entry'] = bytearray(max(flag) for flag in zip(*entry))
    flags['entry ahead'] = bytearray(max(flag) for flag in zip(*(cycles.flag(netlist.outputs(gate)[0], 1)
                                                                 for gate in beat_gates)))
    for name, (members, flag, input_flag) in groups.items():
        total, idle = idle_power(split, cycles, members, flags[flag], every, flags.get(input_flag))
        results['structures'].append({'structure': name, 'cells': len(members), 'total_mw': total, 'idle_mw': idle,
                                      'idle_cycles': flags[flag].count(0) / cycles.cycles})
    shared = sum(root_share[gate] for gate in [port_gate, *beat_gates])
    results['structures'].append({'structure': 'root tree share of these gates', 'cells': 0, 'total_mw': shared,
                                  'idle_mw': shared * flags['port'].count(0) / cycles.cycles,
                                  'idle_cycles': flags['port'].count(0) / cycles.cycles})
    parts = defaultdict(lambda: [0, 0.0, 0.0])
    adding = []
    for j, (registers, gates, logic) in enumerate(accumulators):
        adding_flags = bytearray(entry[j][c] or (c > 0 and entry[j][c - 1]) for c in range(cycles.cycles))
        adding.append(adding_flags.count(0) / cycles.cycles)
        sets = {'accumulator registers': registers, 'tap clock gates': gates,
                'clock buffers below the tap gates': set().union(*(below[g] for g in gates)), 'add logic': logic}
        for name, members in sets.items():
            total, idle = idle_power(split, cycles, members, adding_flags, every)
            parts[name][0] += len(members)
            parts[name][1] += total
            parts[name][2] += idle
        shared = sum(root_share[gate] for gate in gates)
        parts['root tree share of the tap gates'][1] += shared
        parts['root tree share of the tap gates'][2] += shared * adding[-1]
    for name, (count, total, idle) in parts.items():
        results['structures'].append({'structure': name, 'cells': count, 'total_mw': total, 'idle_mw': idle,
                                      'idle_cycles': sum(adding) / len(adding)})

    banks = []
    for sram in srams:
        row = {'bank': 'bank ' + re.search(r'\[(\d)\]', sram).group(1), 'power_mw': split.total(sram),
               'reads': [0] * 4, 'writes': [0] * 4}
        samples = {pin: cycles.samples[(sram, pin)] for name, pin in watch if name == sram}
        counted = independent = 0.0
        for port, key in (('A', 'reads'), ('B', 'writes')):
            clock_net = netlist.net(sram, f'{port}_CLK')
            rises = nets[clock_net][3] / 2
            for index in range(cycles.cycles):
                state = {pin: samples[pin][index] for pin in samples}
                if state[f'{port}_MEN'] == '1':
                    high, low = (state[f'{port}_{bit}'] for bit in segment_bits[sram])
                    if high not in '01' or low not in '01':
                        stop(f'{sram} is accessed with an unknown segment in cycle {index}')
                    row[key][int(high + low, 2)] += 1
                counted += sum(rise + fall for when, rise, fall in edges[port] if holds(when, state))
            for when, rise, fall in edges[port]:
                probability = 1.0
                for negated, pin in literals(when):
                    t0, t1, _, _ = nets[netlist.net(sram, pin)]
                    high = t1 / (t0 + t1) if t0 + t1 else 0.0
                    probability *= 1.0 - high if negated else high
                independent += (rise + fall) * rises * probability
        row['edges_counted_mw'] = counted * 1e-12 / duration * 1e3
        row['edges_independent_mw'] = independent * 1e-12 / duration * 1e3
        row['corrected_mw'] = row['power_mw'] - row['edges_independent_mw'] + row['edges_counted_mw']
        banks.append(row)
    results['banks'] = banks
    return results, cycles


# Bank clock edges
# The SRAM's energy at a clock edge depends on its MEN, WEN and REN together.
# The timing tool takes the three pins as independent, but each bank ties MEN
# to REN on port A and to WEN on port B, so an access counts with the square
# of its probability. The edges are counted here with the simulated states.
def sram_edges(path):
    with open(path) as file:
        text = file.read()
    unit = re.search(r'internal_power\s+unit\s*:\s*"([^"]*)"', text)
    if not unit or not unit.group(1).startswith('1e-12'):
        stop(f'{path}: internal power is not in pJ')
    edges = {}
    for port in ('A', 'B'):
        start = re.search(rf'pin\s*\(\s*{port}_CLK\s*\)\s*{{', text)
        if not start:
            stop(f'{path} has no pin {port}_CLK')
        depth, index = 1, start.end()
        while depth:
            depth += {'{': 1, '}': -1}.get(text[index], 0)
            index += 1
        block = text[start.end():index]
        edges[port] = [(when, float(rise), float(fall)) for when, rise, fall in re.findall(
            r'internal_power\s*\(\s*\)\s*{\s*when\s*:\s*"([^"]*)"\s*;'
            r'\s*rise_power\s*\("scalar"\)\s*{\s*values\s*\(\s*([\d.]+)\s*\)\s*;\s*}'
            r'\s*fall_power\s*\("scalar"\)\s*{\s*values\s*\(\s*([\d.]+)\s*\)', block)]
        if not edges[port]:
            stop(f'{path}: no edge energies on {port}_CLK')
    return edges


def literals(when):
    return [(term.strip().startswith('!'), term.strip().lstrip('!').strip()) for term in when.split('&')]


def holds(when, state):
    return all(state[pin] == ('0' if negated else '1') for negated, pin in literals(when))


# Register clock pins by the kit's tables
# A flop's clock pin has an energy table for each of several states of its
# other pins and one without a condition, which Liberty applies to the states
# that no condition covers. The timing tool weighs the conditioned tables by
# the pins' duties as if they were independent and adds the unconditioned one
# at full weight. Here every edge at every register's clock pin is counted in
# the state that its pins held just before it, and takes that state's table
# at the pin's own slew.
def group_end(text, start):
    depth, index = 1, start
    for match in re.compile(r'[{}]').finditer(text, start):
        depth += 1 if match.group() == '{' else -1
        if not depth:
            return match.start()
    stop('a Liberty group has no end')


def liberty_table(group, kind):
    match = re.search(rf'\b{kind}\s*\(\s*"?[\w]*"?\s*\)\s*{{', group)
    if not match:
        return None
    body = group[match.end():group_end(group, match.end())]
    values = re.search(r'values\s*\((.*?)\)\s*;', body, re.S)
    numbers = [float(value) for value in re.findall(r'-?\d+\.?\d*(?:[eE][-+]?\d+)?', values.group(1))]
    index = re.search(r'index_1\s*\(\s*"([^"]*)"', body)
    slews = [float(value) for value in index.group(1).split(',')] if index else [0.0]
    if len(slews) != len(numbers):
        stop(f'a {kind} table has {len(slews)} slews and {len(numbers)} values')
    return slews, numbers


def interpolate(table, slew):
    slews, values = table
    if len(slews) == 1:
        return values[0]
    index = 1
    while index < len(slews) - 1 and slew > slews[index]:
        index += 1
    low, high = slews[index - 1], slews[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (slew - low) / (high - low)


# Conditions use !, * or & and + or |, and parentheses.
def condition(text):
    tokens = re.findall(r"[A-Za-z_]\w*|\S", text)
    pins, words = [], []
    for token in tokens:
        if re.match(r'[A-Za-z_]', token):
            pins.append(token)
            words.append(f"state['{token}']")
        elif token in '!()*&+|':
            words.append({'!': ' not ', '*': ' and ', '&': ' and ', '+': ' or ', '|': ' or '}.get(token, token))
        else:
            stop(f'cannot read the condition "{text}"')
    return sorted(set(pins)), eval(f"lambda state: bool({''.join(words)})")


def register_tables(path, cells):
    text = open(path).read()
    tables = {}
    for cell in cells:
        start = re.search(rf'\bcell\s*\(\s*"?{re.escape(cell)}"?\s*\)\s*{{', text)
        if not start:
            stop(f'{path} has no cell {cell}')
        body = text[start.end():group_end(text, start.end())]
        clocked = re.search(r'(clocked_on|enable)\s*:\s*"\(?!?(\w+)', body)
        if not clocked:
            stop(f'{cell} in {path} is not a register')
        clock = clocked.group(2)
        pin = re.search(rf'\bpin\s*\(\s*"?{clock}"?\s*\)\s*{{', body)
        pin_body = body[pin.end():group_end(body, pin.end())]
        conditioned, default = [], None
        for group in re.finditer(r'internal_power\s*\(\s*\)\s*{', pin_body):
            power = pin_body[group.end():group_end(pin_body, group.end())]
            rise, fall = liberty_table(power, 'rise_power'), liberty_table(power, 'fall_power')
            when = re.search(r'when\s*:\s*"([^"]*)"', power)
            if when:
                pins, test = condition(when.group(1))
                conditioned.append((when.group(1), pins, test, rise, fall))
            else:
                default = (None, [], None, rise, fall)
        if default is None:
            stop(f'{cell} in {path} has no clock-pin energy without a condition on {clock}')
        pins = sorted({pin for _, names, *_ in conditioned for pin in names})
        tables[cell] = {'clock': clock, 'pins': pins, 'conditioned': conditioned, 'default': default}
    return tables


def read_clock_slews(path):
    slews = {}
    with open(path) as file:
        next(file)
        for line in file:
            instance, pin, rise, fall = line.rstrip('\n').split('\t')
            slews[(instance, pin)] = (float(rise), float(fall))
    return slews


class ClockEdges:
    def __init__(self, path, registers, start=0, end=None):
        self.counts = Counter()
        self.start, self.end = start, end
        file = open(path)
        names = waveform_scope(file)
        where = {}
        for code, aliases in names.items():
            for bits in aliases:
                for bit, name in enumerate(bits):
                    where[name] = (code, bit)
        self.missing = sorted({net for clock, pins in registers.values() for net in [clock, *pins.values()]
                               if net and net not in where})
        self.clocks = defaultdict(list)
        self.pins = {}
        for instance, (clock, pins) in registers.items():
            if clock not in where:
                stop(f'the waveform lacks the clock net {clock} of register {instance}')
            self.clocks[where[clock][0]].append((where[clock][1], instance))
            self.pins[instance] = [where.get(net, (None, 0)) for _, net in sorted(pins.items())]
        tracked = set(self.clocks) | {code for pins in self.pins.values() for code, _ in pins if code}
        widths = {code: len(aliases[0]) for code, aliases in names.items()}
        values = {}
        block = []
        time = 0
        for line in file:
            first = line[0]
            if first == '#':
                if block:
                    self.settle(block, values, time)
                    block = []
                time = int(line[1:])
                if end is not None and time >= end:
                    break
            elif first in '01xzXZ':
                code = line[1:].rstrip('\n')
                if code in tracked:
                    block.append((code, first.lower()))
            elif first == 'b':
                value, code = line[1:].split()
                if code in tracked:
                    block.append((code, value.lower().rjust(widths[code], value[0] if value[0] in 'xzXZ' else '0')))
        else:
            if block and (end is None or time < end):
                self.settle(block, values, time)
        file.close()
        self.last = time

    # The pins are read before the changes of the edge's own time step.
    def settle(self, block, values, time):
        if time >= self.start:
            now = {}
            for code, value in block:
                if code not in self.clocks:
                    continue
                old = now.get(code, values.get(code))
                now[code] = value
                if old is None:
                    continue
                for bit, instance in self.clocks[code]:
                    before, after = old[bit], value[bit]
                    if before != after and before in '01' and after in '01':
                        state = ''.join(values[net][pin] if net in values else 'x'
                                        for net, pin in self.pins[instance])
                        self.counts[(instance, after == '1', state)] += 1
        for code, value in block:
            values[code] = value


def register_clock_power(netlist, tables, slews, vcd, duration_ps, start=0, end=None, tool=None):
    registers = {}
    for instance, kind in netlist.types.items():
        if kind != 'register':
            continue
        table = tables[netlist.cells[instance]]
        clock = netlist.net(instance, table['clock'])
        if not clock:
            continue
        registers[instance] = (clock, {pin: netlist.net(instance, pin) for pin in table['pins']})
    edges = ClockEdges(vcd, registers, start, end)
    choice = {}
    power = defaultdict(float)
    counted = Counter()
    for (instance, rising, state), count in edges.counts.items():
        cell = netlist.cells[instance]
        table = tables[cell]
        key = (cell, state)
        if key not in choice:
            pins = dict(zip(table['pins'], state))
            match = table['default']
            for entry in table['conditioned']:
                if all(pins[pin] in '01' for pin in entry[1]) and entry[2]({p: int(v) for p, v in pins.items()
                                                                            if v in '01'}):
                    match = entry
                    break
            choice[key] = match
        match = choice[key]
        if (instance, table['clock']) not in slews:
            stop(f'no clock slew for register {instance}')
        rise_slew, fall_slew = slews[(instance, table['clock'])]
        energy = interpolate(match[3], rise_slew) if rising else interpolate(match[4], fall_slew)
        power[instance] += energy * count
        counted['edges'] += count
        if match[0] is None:
            counted['default'] += count
        if 'x' in state or 'z' in state:
            counted['unknown'] += count
    for instance in power:
        power[instance] = power[instance] / duration_ps * 1e3
    return power, counted, edges


# Every register's clock edges must be those of its clock net in the activity
# file, or the waveform was read wrongly.
def register_summary(split, counted, edges, waveform, nets):
    per_edge = Counter()
    for (instance, _, _), count in waveform.counts.items():
        per_edge[instance] += count
    wrong = [name for name in per_edge
             if per_edge[name] != nets.get(split.netlist.net(name, 'CLK') or split.netlist.net(name, 'GATE'),
                                           (0, 0, 0, 0))[3]]
    if wrong:
        stop(f'{len(wrong)} registers have other clock edges than their clock nets in the activity file, '
             f'such as {wrong[:3]}')
    groups = defaultdict(lambda: [0, 0.0, 0.0])
    for name, kind in split.kinds.items():
        if kind != 'registers':
            continue
        unit = merge_slices(split.units[name])
        key = 'tap accumulators' if unit == 'slices' and '.sum_' in name else unit
        groups[key][0] += 1
        groups[key][1] += split.clock_power[name][1]
        groups[key][2] += counted.get(name, 0.0)
    return {'registers': sum(group[0] for group in groups.values()),
            'tool_mw': sum(group[1] for group in groups.values()),
            'tables_mw': sum(group[2] for group in groups.values()),
            'edges': edges['edges'], 'default_edges': edges['default'], 'unknown_edges': edges['unknown'],
            'groups': {key: {'registers': count, 'tool_mw': tool, 'tables_mw': tables}
                       for key, (count, tool, tables) in sorted(groups.items(), key=lambda item: -item[1][1])}}


def register_table(figures):
    rows = [[key, group['registers'], mw(group['tool_mw']), mw(group['tables_mw'])]
            for key, group in figures['groups'].items()]
    rows.append(['all registers', figures['registers'], mw(figures['tool_mw']), mw(figures['tables_mw'])])
    return (rst_table(['Registers', 'Flops', 'Tool (mW)', "Kit's tables (mW)"], rows)
            + f"\n\n{figures['edges']} clock edges, {100 * figures['default_edges'] / figures['edges']:.1f}% of them "
            f"in a state that no condition covers and {figures['unknown_edges']} with an unknown pin.")


def registers_command(args):
    _, duration, nets = read_saif(args.saif)
    netlist = Netlist(args.connectivity)
    cells = sorted({netlist.cells[name] for name, kind in netlist.types.items() if kind == 'register'})
    counted, edges, waveform = register_clock_power(netlist, register_tables(args.cell_liberty, cells),
                                                    read_clock_slews(args.clock_slews), args.vcd, duration)
    wrong = [name for name in counted if waveform_edges(waveform, name) != nets.get(netlist.net(name, 'CLK'),
                                                                                     (0, 0, 0, 0))[3]]
    if wrong:
        stop(f'{len(wrong)} registers have other clock edges than their clock nets in the activity file, '
             f'such as {wrong[:3]}')
    print(f'registers: {len(counted)} clock pins draw {sum(counted.values()):.6f} mW by the kit\'s tables '
          f'over {edges["edges"]} edges')


def waveform_edges(waveform, instance):
    return sum(count for (name, _, _), count in waveform.counts.items() if name == instance)


# Plan items
# Each item of the power plan is measured on the parts that it changes, so
# that two layouts' splits give its saving. The slices' gates count with
# their share of the tree above them, which from 3.0 holds the branch gate.
# The upper halves count the accumulators' flops, the tree below the tap
# gates, the add logic and the upper gates with their share. The ungated
# registers are listed one by one, since the other layout may gate them.
SLICE_GATE = re.compile(r'gen_phase\[\d\]\.u_slice\.')
FAMILY_GATES = re.compile(r'(u_sts_gen\.g_state_column\[\d+\]\.g_state_byte\[\d+\]\.u_byte_gate|'
                          r'u_ring_if\.g_register\[\d+\]\.u_gate)\.u_cell$')


def plan_items(split, gates, root_share, register_share):
    netlist, clocks = split.netlist, split.clocks
    items = {}

    def own(instance):
        _, internal, _, leakage = split.power[instance]
        return internal + leakage

    lower = [g['gate'] for g in gates if SLICE_GATE.match(g['gate']) and not g['branch']
             and not UPPER_GATE.search(g['gate'])]
    items['slice branch gates'] = {
        'mw': sum(own(gate) + root_share[gate] for gate in lower),
        'gates': len(lower), 'branch gates': sum(1 for g in gates if g['branch'] and SLICE_GATE.match(g['gate']))}

    below = defaultdict(set)
    for instance in netlist.cells:
        outputs = [net for net in netlist.outputs(instance) if net in clocks.nets]
        if outputs and clocks.nets[outputs[0]][2] and netlist.types[instance] == 'buffer':
            below[clocks.nets[outputs[0]][2]].add(instance)
    parts = defaultdict(float)
    counts = Counter()
    for j in range(8):
        registers, tap_gates, logic = accumulator_sets(netlist, j)
        parts['flops'] += sum(split.total(name) for name in registers)
        parts['add logic'] += sum(split.total(name) for name in logic)
        for gate in tap_gates:
            parts['tree below the tap gates'] += split.power[gate][2] + sum(split.total(name) for name in below[gate])
            if UPPER_GATE.search(gate):
                parts['upper gates'] += own(gate) + root_share[gate]
                counts['upper gate count'] += 1
        counts['sum flop count'] += len(registers)
        counts['leaf buffer count'] += sum(len(below[gate]) for gate in tap_gates)
    items['accumulator upper halves'] = dict(parts, mw=sum(parts.values()), **counts)

    family = [g['gate'] for g in gates if FAMILY_GATES.search(g['gate'])]
    items['family branch gates'] = {'mw': sum(own(gate) + root_share[gate] for gate in family), 'gates': len(family),
                                    'branch gates': sum(1 for g in gates if g['branch']
                                                        and not SLICE_GATE.match(g['gate']))}

    holds = [name for name, kind in split.kinds.items() if kind == 'hold buffers']
    items['hold buffers'] = {'mw': sum(split.total(name) for name in holds), 'cells': len(holds)}
    ties = [name for name, cell in netlist.cells.items() if re.match(r'sg13g2_tie(hi|lo)', cell)]
    items['tie cells'] = {'mw': sum(split.total(name) for name in ties if name in split.power), 'cells': len(ties)}

    registers = {}
    for name, kind in split.kinds.items():
        unit = split.units[name]
        if kind == 'registers' and not unit.startswith('slice') and name in clocks.register_gate:
            registers[name] = {'unit': unit, 'gate': clocks.register_gate[name],
                               'clock_pin_mw': split.clock_power[name][1], 'share_mw': register_share[name]}
    items['ungated registers'] = {'registers': registers}
    return items


# Tables
def rst_table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(value.ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    lines += ['  '.join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    return '\n'.join(lines)


def mw(value):
    return f'{value:.3f}'


def share(value, total):
    return f'{100.0 * value / total:.1f}%'


def merge_slices(unit):
    return 'slices' if unit.startswith('slice') else unit


def stem(name):
    name = re.sub(r'\$_.*$', '', name)
    name = re.sub(r'\[\d+\]', '[*]', name)
    return name


def split_command(args):
    annotated, pins, annotated_share = read_annotation(args.annotation)
    _, duration, nets = read_saif(args.saif)
    if args.to_ns and to_ps(args.to_ns) - (to_ps(args.from_ns) or 0) != duration:
        stop(f'the activity file covers {duration / 1000:.3f} ns, not the window of '
             f'{(to_ps(args.to_ns) - (to_ps(args.from_ns) or 0)) / 1000:.3f} ns')
    netlist = Netlist(args.connectivity)
    clocks = ClockNetwork(netlist)
    power = read_instances(args.instances)
    clock_power = read_instances(args.clocks_only)
    input_power = read_instances(args.data_inputs)
    if set(power) != set(clock_power) or set(power) != set(input_power):
        stop('the three instance tables do not list the same instances')
    split = Split(netlist, clocks, power, clock_power, input_power)
    total = sum(split.total(instance) for instance in power)
    by_unit, by_kind, matrix = breakdowns(split)
    tree, gates, root_share, register_share = clock_tree(split, nets)
    for kind in ('register clock pins',):
        if by_kind[kind][1] <= 0:
            stop('the register clock pins draw no power; the clocks-only analysis is wrong')

    summary = {
        'grade': args.grade, 'period_ns': args.period, 'workload_ns': duration / 1000.0,
        'annotated_pins': annotated, 'pins': pins, 'annotated_pct': annotated_share,
        'total_mw': total, 'units': {}, 'kinds': {}, 'clock_tree': {}, 'gates': gates,
        'stray_clock_loads': [list(item) for item in clocks.stray]}
    text = []
    note = f'Generated by scripts/power_split.py ({args.grade}, clk_core at {args.period} ns).'
    if args.from_ns or args.to_ns:
        start = to_ps(args.from_ns) or 0
        summary['window_ns'] = [start / 1000, (start + duration) / 1000]
        note = note[:-1] + f', from {start / 1000:.3f} to {(start + duration) / 1000:.3f} ns).'

    rows = []
    clock_kinds = ('clock tree buffers', 'clock gates', 'register clock pins')
    for unit in UNITS:
        if unit not in by_unit:
            continue
        count, internal, switching, leakage = by_unit[unit]
        value = internal + switching + leakage
        clock_part = sum(matrix[(unit, kind)] for kind in clock_kinds)
        summary['units'][unit] = {'cells': count, 'internal_mw': internal, 'switching_mw': switching,
                                  'leakage_mw': leakage, 'total_mw': value, 'clock_mw': clock_part}
        rows.append([unit, count, mw(internal), mw(switching), mw(leakage), mw(value), share(value, total),
                     mw(clock_part)])
    rows.append(['total', len(power), mw(sum(r[1] for r in by_unit.values())), mw(sum(r[2] for r in by_unit.values())),
                 mw(sum(r[3] for r in by_unit.values())), mw(total), '100.0%',
                 mw(sum(value for (_, kind), value in matrix.items() if kind in clock_kinds))])
    text.append(('Units', rst_table(
        ['Unit', 'Cells', 'Internal', 'Switching', 'Leakage', 'Total (mW)', 'Share', 'Clock (mW)'], rows)))

    rows = []
    for kind in KINDS:
        if kind not in by_kind:
            continue
        count, internal, switching, leakage = by_kind[kind]
        value = internal + switching + leakage
        summary['kinds'][kind] = {'cells': count, 'internal_mw': internal, 'switching_mw': switching,
                                  'leakage_mw': leakage, 'total_mw': value}
        rows.append([kind, count, mw(internal), mw(switching), mw(leakage), mw(value), share(value, total)])
    text.append(('Kinds', rst_table(
        ['Kind', 'Cells', 'Internal', 'Switching', 'Leakage', 'Total (mW)', 'Share'], rows)))

    merged = defaultdict(float)
    for (unit, kind), value in matrix.items():
        merged[(merge_slices(unit), kind)] += value
    largest = sorted(merged.items(), key=lambda item: -item[1])[:10]
    summary['matrix'] = [{'unit': unit, 'kind': kind, 'total_mw': value}
                         for (unit, kind), value in sorted(merged.items(), key=lambda item: -item[1])]
    rows = [[unit, kind, mw(value), share(value, total)] for (unit, kind), value in largest]
    text.append(('Ten largest contributors', rst_table(['Unit', 'Kind', 'Total (mW)', 'Share'], rows)))

    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for instance in power:
        if split.kinds[instance] == 'registers':
            group = groups[(merge_slices(split.units[instance]), stem(instance))]
            group[0] += 1
            for index, value in enumerate(split.register_parts(instance), 1):
                group[index] += value
    registers = sorted(groups.items(), key=lambda item: -sum(item[1][1:]))
    summary['register_groups'] = [{'unit': unit, 'registers': name, 'count': count, 'clock_pins_mw': clock_pin,
                                   'data_inputs_mw': inputs, 'outputs_mw': outputs}
                                  for (unit, name), (count, clock_pin, inputs, outputs) in registers]
    registers = registers[:15]
    rows = [[unit, f'``{name}``', count, mw(clock_pin), mw(inputs), mw(outputs), mw(clock_pin + inputs + outputs)]
            for (unit, name), (count, clock_pin, inputs, outputs) in registers]
    text.append(('Largest register groups', rst_table(
        ['Unit', 'Registers', 'Flops', 'Clock pins', 'Data inputs', 'Outputs', 'Total (mW)'], rows)))

    rows = []
    clock_total = 0.0
    for (clock, stage), row in tree.items():
        value = sum(row.values())
        clock_total += value
        summary['clock_tree'][f'{clock} {stage}'] = dict(row, total=value)
        rows.append([clock, stage, mw(row['buffers']), mw(row['gates']), mw(row['net switching']),
                     mw(row['register clock pins']), mw(value)])
    rows.append(['both', 'clock network', '', '', '', '', mw(clock_total)])
    summary['clock_network_mw'] = clock_total
    text.append(('Clock network', rst_table(
        ['Clock', 'Part', 'Buffers', 'Gates', 'Net switching', 'Register clock pins', 'Total (mW)'], rows)))

    families = defaultdict(list)
    for gate in gates:
        families[(gate['unit'] if not gate['unit'].startswith('slice') else 'slices',
                  re.sub(r'\[\d+\]', '[*]', gate['gate'].replace('.u_cell', '')))].append(gate)
    rows = []
    for (unit, family), members in sorted(families.items(), key=lambda item: -sum(g['power_mw'] for g in item[1])):
        duties = [g['duty'] for g in members]
        rows.append([unit, f'``{family}``', len(members), sum(g['registers'] for g in members),
                     f'{100 * min(duties):.1f}', f'{100 * sum(duties) / len(duties):.1f}', f'{100 * max(duties):.1f}',
                     mw(sum(g['power_mw'] for g in members)), mw(sum(g['root_mw'] for g in members))])
    text.append(('Clock gates', rst_table(
        ['Unit', 'Gates', 'Count', 'Registers', 'Duty min %', 'Duty mean %', 'Duty max %', 'Below (mW)',
         'Root share (mW)'], rows)))
    ungated = Counter(split.units[name] for name, gate in clocks.register_gate.items() if gate is None)
    summary['ungated_registers'] = dict(ungated)

    with open(f'{args.out}/gates.csv', 'w') as file:
        file.write('gate,unit,clock,registers,duty,below_mw,root_share_mw\n')
        for gate in sorted(gates, key=lambda g: -g['power_mw']):
            file.write(f"{gate['gate']},{gate['unit']},{gate['clock']},{gate['registers']},"
                       f"{gate['duty']:.4f},{gate['power_mw']:.5f},{gate['root_mw']:.5f}\n")

    summary['items'] = plan_items(split, gates, root_share, register_share)

    if args.vcd:
        if not args.sram_liberty:
            stop('the waveform needs the SRAM Liberty for the bank clock edges')
        beats, cycles = beat_analysis(split, args.vcd, nets, duration * 1e-12, sram_edges(args.sram_liberty),
                                      root_share, to_ps(args.from_ns) or 0, to_ps(args.to_ns))
        mismatched = [net for net, toggles in cycles.toggles.items() if net in nets and len(toggles) != nets[net][3]]
        if mismatched:
            stop(f'{len(mismatched)} nets toggle differently in the two activity files, such as {mismatched[:3]}')
        summary['beats'] = beats
        rows = [[s['structure'], s['cells'], mw(s['total_mw']), mw(s['idle_mw']), share(s['idle_mw'], s['total_mw'])
                 if s['total_mw'] else 'n/a', f"{100 * s['idle_cycles']:.1f}%"] for s in beats['structures']]
        text.append(('Beat broadcast and accumulators', rst_table(
            ['Part', 'Cells', 'Total (mW)', 'Without a beat (mW)', 'Share', 'Cycles without a beat'], rows)))
        rows = []
        for bank in beats['banks']:
            rows.append([bank['bank'], mw(bank['power_mw']), mw(bank['corrected_mw'])]
                        + [f'{r} / {w}' for r, w in zip(bank['reads'], bank['writes'])]
                        + [sum(bank['reads']), sum(bank['writes'])])
        rows.append(['all', mw(sum(b['power_mw'] for b in beats['banks'])),
                     mw(sum(b['corrected_mw'] for b in beats['banks'])),
                     '', '', '', '', sum(sum(b['reads']) for b in beats['banks']),
                     sum(sum(b['writes']) for b in beats['banks'])])
        sram_error = sum(b['corrected_mw'] - b['power_mw'] for b in beats['banks'])
        summary['total_with_counted_sram_edges_mw'] = total + sram_error
        text.append(('Banks', rst_table(['Bank', 'Tool (mW)', 'Counted edges (mW)', 'Segment 0', 'Segment 1',
                                         'Segment 2', 'Segment 3', 'Reads', 'Writes'], rows)))

    if args.vcd and args.cell_liberty:
        if not args.clock_slews:
            stop('the registers by the kit\'s tables need the slews at their clock pins')
        cells = sorted({netlist.cells[name] for name, kind in netlist.types.items() if kind == 'register'})
        counted, edges, waveform = register_clock_power(
            netlist, register_tables(args.cell_liberty, cells), read_clock_slews(args.clock_slews), args.vcd,
            duration, to_ps(args.from_ns) or 0, to_ps(args.to_ns))
        summary['register_tables'] = register_summary(split, counted, edges, waveform, nets)
        text.append(("Register clock pins by the kit's tables", register_table(summary['register_tables'])))
        correction = summary['register_tables']['tables_mw'] - summary['register_tables']['tool_mw']
        summary['total_with_register_tables_mw'] = total + correction
        if 'total_with_counted_sram_edges_mw' in summary:
            summary['total_physical_mw'] = summary['total_with_counted_sram_edges_mw'] + correction

    summary['internal_mw'] = sum(r[1] for r in by_kind.values())
    summary['switching_mw'] = sum(r[2] for r in by_kind.values())
    summary['leakage_mw'] = sum(r[3] for r in by_kind.values())
    if args.report:
        summary['tool_groups'] = sta_groups(args.report)
    if args.reference:
        with open(args.reference) as file:
            figures = json.load(file)['figures']
        groups = summary['tool_groups']
        rows = [['total', mw(total), mw(figures['power_mw'])],
                ['internal', mw(sum(r[1] for r in by_kind.values())), mw(figures['internal_power_mw'])],
                ['switching', mw(sum(r[2] for r in by_kind.values())), mw(figures['switching_power_mw'])],
                ['leakage', mw(sum(r[3] for r in by_kind.values())), mw(figures['leakage_power_mw'])]]
        for group in ('clock', 'sequential', 'combinational', 'macro'):
            rows.append([f'{group} (timing tool group)', mw(groups.get(group, 0.0)), mw(figures[f'{group}_power_mw'])])
        summary['reference'] = {key: value for key, value in figures.items() if key.endswith('_mw')}
        text.append(('Against sign-off', rst_table(['Figure', 'This split (mW)', 'Sign-off (mW)'], rows)))

    with open(f'{args.out}/split.json', 'w') as file:
        json.dump(summary, file, indent=1)
    with open(f'{args.out}/tables.rst', 'w') as file:
        file.write(note + '\n\n')
        for title, table in text:
            file.write(f'{title}\n{"~" * len(title)}\n\n{table}\n\n')
    print(f'power split {args.grade}: {total:.3f} mW, activity on {annotated_share:.2f}% of {pins} pins, '
          f'clock network {clock_total:.3f} mW')
    if 'register_tables' in summary:
        print(f"power split {args.grade}: register clock pins {summary['register_tables']['tables_mw']:.3f} mW by "
              f"the kit's tables against {summary['register_tables']['tool_mw']:.3f} mW")
    if 'total_with_counted_sram_edges_mw' in summary:
        print(f"power split {args.grade}: {summary['total_with_counted_sram_edges_mw']:.3f} mW with the bank clock "
              f"edges counted")


# Both grades side by side, for the run record
def record(args):
    runs = []
    for path in args.json:
        with open(path) as file:
            runs.append(json.load(file))
    labels = [f"{run['period_ns']} ns" for run in runs]
    first = runs[0]
    out = [f"Generated by scripts/power_split.py record from the splits at {' and '.join(labels)}.", '']

    def section(title, header, rows):
        out.extend([title, '~' * len(title), '', rst_table(header, rows), ''])

    rows = []
    for unit in UNITS:
        if unit not in first['units']:
            continue
        row = [unit, first['units'][unit]['cells']]
        for run in runs:
            data = run['units'][unit]
            row += [mw(data['total_mw']), share(data['total_mw'], run['total_mw']), mw(data['clock_mw'])]
        rows.append(row)
    rows.append(['total', sum(data['cells'] for data in first['units'].values())]
                + sum(([mw(run['total_mw']), '100.0%', mw(sum(d['clock_mw'] for d in run['units'].values()))]
                       for run in runs), []))
    section('Units', ['Unit', 'Cells'] + sum(([f'{label} (mW)', 'Share', 'Clock (mW)'] for label in labels), []), rows)

    rows = []
    for kind in KINDS:
        if kind not in first['kinds']:
            continue
        row = [kind, first['kinds'][kind]['cells']]
        for run in runs:
            data = run['kinds'][kind]
            row += [mw(data['internal_mw']), mw(data['switching_mw']), mw(data['total_mw']),
                    share(data['total_mw'], run['total_mw'])]
        rows.append(row)
    section('Kinds', ['Kind', 'Cells'] + sum(([f'Internal', 'Switching', f'{label} (mW)', 'Share'] for label in labels),
                                             []), rows)

    values = [{(entry['unit'], entry['kind']): entry['total_mw'] for entry in run['matrix']} for run in runs]
    rows = []
    for entry in first['matrix'][:10]:
        key = (entry['unit'], entry['kind'])
        rows.append([entry['unit'], entry['kind']] + sum(([mw(value[key]), share(value[key], run['total_mw'])]
                                                           for value, run in zip(values, runs)), []))
    section('Ten largest contributors', ['Unit', 'Kind'] + sum(([f'{label} (mW)', 'Share'] for label in labels), []),
            rows)

    groups = [{(g['unit'], g['registers']): g for g in run['register_groups']} for run in runs]
    rows = []
    for group in first['register_groups'][:12]:
        key = (group['unit'], group['registers'])
        row = [group['unit'], f"``{group['registers']}``", group['count']]
        for index, lookup in enumerate(groups):
            data = lookup[key]
            parts = [data['clock_pins_mw'], data['data_inputs_mw'], data['outputs_mw']]
            row += [mw(value) for value in parts] if index == 0 else []
            row.append(mw(sum(parts)))
        rows.append(row)
    section('Largest register groups', ['Unit', 'Registers', 'Flops', 'Clock pins', 'Data inputs', 'Outputs']
            + [f'{label} (mW)' for label in labels], rows)

    rows = []
    for key, data in first['clock_tree'].items():
        clock, stage = key.split(' ', 1)
        rows.append([clock, stage] + sum(([mw(run['clock_tree'][key][part]) for part in
                                           ('buffers', 'gates', 'net switching', 'register clock pins')]
                                          + [mw(run['clock_tree'][key]['total'])] for run in runs), []))
    rows.append(['both', 'clock network'] + sum(([''] * 4 + [mw(run['clock_network_mw'])] for run in runs), []))
    rows.append(['both', 'share of the block'] + sum(([''] * 4 + [share(run['clock_network_mw'], run['total_mw'])]
                                                      for run in runs), []))
    section('Clock network', ['Clock', 'Part'] + sum((['Buffers', 'Gates', 'Nets', 'Register clock pins',
                                                       f'{label} (mW)'] for label in labels), []), rows)

    families = []
    for run in runs:
        family = defaultdict(list)
        for gate in run['gates']:
            unit = 'slices' if gate['unit'].startswith('slice') else gate['unit']
            family[(unit, re.sub(r'\[\d+\]', '[*]', gate['gate'].replace('.u_cell', '')))].append(gate)
        families.append(family)
    order = sorted(families[0], key=lambda key: -sum(g['power_mw'] + g['root_mw'] for g in families[0][key]))
    rows = []
    for key in order[:args.gates]:
        members = families[0][key]
        row = [key[0], f'``{key[1]}``', len(members), sum(g['registers'] for g in members)]
        for family in families:
            gates = family[key]
            row += [f"{100 * sum(g['duty'] for g in gates) / len(gates):.1f}",
                    mw(sum(g['power_mw'] for g in gates)), mw(sum(g['root_mw'] for g in gates))]
        rows.append(row)
    section('Clock gates', ['Unit', 'Gates', 'Count', 'Registers'] + sum(([f'Duty % {label}', 'Below (mW)',
                                                                           'Root share (mW)'] for label in labels), []),
            rows)

    if all('beats' in run for run in runs):
        rows = []
        for index, structure in enumerate(first['beats']['structures']):
            row = [structure['structure'], structure['cells'] or '']
            for run in runs:
                data = run['beats']['structures'][index]
                row += [mw(data['total_mw']), mw(data['idle_mw']), f"{100 * data['idle_cycles']:.1f}%"]
            rows.append(row)
        section('Beat broadcast and accumulators', ['Part', 'Cells'] + sum(([f'{label} (mW)', 'Without a beat',
                                                                             'Cycles without'] for label in labels),
                                                                           []), rows)
        rows = []
        for index, bank in enumerate(first['beats']['banks']):
            row = [bank['bank']] + [f'{r} / {w}' for r, w in zip(bank['reads'], bank['writes'])]
            for run in runs:
                data = run['beats']['banks'][index]
                row += [mw(data['power_mw']), mw(data['corrected_mw'])]
            rows.append(row)
        rows.append(['all', '', '', '', ''] + sum(([mw(sum(b['power_mw'] for b in run['beats']['banks'])),
                                                    mw(sum(b['corrected_mw'] for b in run['beats']['banks']))]
                                                   for run in runs), []))
        section('Banks', ['Bank', 'Segment 0', 'Segment 1', 'Segment 2', 'Segment 3']
                + sum(([f'Tool {label} (mW)', 'Counted edges (mW)'] for label in labels), []), rows)

    if all('reference' in run for run in runs):
        rows = []
        figures = [('total', 'total_mw', 'power_mw'), ('internal', 'internal_mw', 'internal_power_mw'),
                   ('switching', 'switching_mw', 'switching_power_mw'), ('leakage', 'leakage_mw', 'leakage_power_mw')]
        for name, own, reference in figures:
            rows.append([name] + sum(([mw(run[own]), mw(run['reference'][reference])] for run in runs), []))
        for group in ('clock', 'sequential', 'combinational', 'macro'):
            rows.append([f'{group} (tool group)'] + sum(([mw(run['tool_groups'][group]),
                                                          mw(run['reference'][f'{group}_power_mw'])] for run in runs),
                                                        []))
        rows.append(['total, bank clock edges counted'] + sum(([mw(run['total_with_counted_sram_edges_mw']), '']
                                                               for run in runs), []))
        section('Against sign-off', ['Figure'] + sum(([f'This split {label} (mW)', 'Sign-off (mW)']
                                                      for label in labels), []), rows)

    with open(args.out, 'w') as file:
        file.write('\n'.join(out))
    print(f'power record: {args.out}')


# Phases of the run side by side
# The windows of a grade must meet end to end and cover its whole run, so
# that their energies can be held against the whole run's.
ACCUMULATOR_PARTS = ('accumulator registers', 'tap clock gates', 'clock buffers below the tap gates', 'add logic',
                     'root tree share of the tap gates')


def phase_figures(run):
    parts = {s['structure']: s['total_mw'] for s in run['beats']['structures']}
    return {'tool': run['total_mw'], 'counted': run['total_with_counted_sram_edges_mw'],
            'clock': run['clock_network_mw'], 'accumulators': sum(parts[name] for name in ACCUMULATOR_PARTS),
            'banks counted': sum(b['corrected_mw'] for b in run['beats']['banks'])}


def phases(args):
    grades = defaultdict(lambda: {'whole': None, 'phases': []})
    for path in args.json:
        with open(path) as file:
            run = json.load(file)
        if 'beats' not in run:
            stop(f'{path} has no beat analysis')
        grade = grades[run['period_ns']]
        if 'window_ns' in run:
            grade['phases'].append(run)
        elif grade['whole'] is not None:
            stop(f'two whole runs at {run["period_ns"]} ns')
        else:
            grade['whole'] = run
    names = args.names.split(',')
    for period, grade in grades.items():
        whole, parts = grade['whole'], sorted(grade['phases'], key=lambda run: run['window_ns'][0])
        if whole is None:
            stop(f'no whole run at {period} ns')
        if len(parts) != len(names):
            stop(f'{len(parts)} phases at {period} ns for {len(names)} names')
        edges = [0.0] + [run['window_ns'][1] for run in parts]
        starts = [run['window_ns'][0] for run in parts]
        if any(abs(a - b) > 1e-6 for a, b in zip(edges, starts)) or abs(edges[-1] - whole['workload_ns']) > 1e-6:
            stop(f'the phases at {period} ns do not cover the run from 0 to {whole["workload_ns"]:.3f} ns end to end: '
                 f'{[run["window_ns"] for run in parts]}')
        grade['phases'] = parts

    out = [f"Generated by scripts/power_split.py phases from the splits at "
           f"{' and '.join(f'{period} ns' for period in grades)}.", '']

    def section(title, header, rows):
        out.extend([title, '~' * len(title), '', rst_table(header, rows), ''])

    rows = []
    for period, grade in grades.items():
        for name, run in [*zip(names, grade['phases']), ('whole run', grade['whole'])]:
            figures = phase_figures(run)
            start, end = run.get('window_ns', [0.0, run['workload_ns']])
            rows.append([f'{period} ns', name, f'{start:.3f} to {end:.3f}', run['beats']['cycles'],
                         run['beats']['beats_at_port'], mw(figures['tool']), mw(figures['counted']),
                         mw(figures['clock']), mw(figures['accumulators']), mw(figures['banks counted'])])
    section('Phases', ['Grade', 'Phase', 'Window (ns)', 'Cycles', 'Beats', 'Total, tool (mW)',
                       'Total, banks counted (mW)', 'Clock network (mW)', 'Tap accumulators (mW)',
                       'Banks alone, counted (mW)'], rows)

    rows = []
    for period, grade in grades.items():
        for key, whole_key, label in (('tool', 'total_mw', 'as the tool counts'),
                                      ('counted', 'total_with_counted_sram_edges_mw', 'banks counted')):
            whole_energy = grade['whole'][whole_key] * grade['whole']['workload_ns']
            energies = [phase_figures(run)[key] * (run['window_ns'][1] - run['window_ns'][0])
                        for run in grade['phases']]
            rows.append([f'{period} ns', label] + [f'{value / 1e3:.2f}' for value in energies]
                        + [f'{sum(energies) / 1e3:.2f}', f'{whole_energy / 1e3:.2f}',
                           f'{100 * (sum(energies) - whole_energy) / whole_energy:+.3f}%'])
    section('Energy by phase', ['Grade', 'Total'] + [f'{name} (nJ)' for name in names]
            + ['Sum (nJ)', 'Whole run (nJ)', 'Difference'], rows)

    for period, grade in grades.items():
        runs = [*grade['phases'], grade['whole']]
        rows = []
        for unit in UNITS:
            if unit not in grade['whole']['units']:
                continue
            rows.append([unit] + sum(([mw(run['units'][unit]['total_mw']), mw(run['units'][unit]['clock_mw'])]
                                      for run in runs), []))
        rows.append(['total'] + sum(([mw(run['total_mw']), mw(sum(d['clock_mw'] for d in run['units'].values()))]
                                     for run in runs), []))
        section(f'Units at {period} ns', ['Unit'] + sum(([f'{name} (mW)', 'Clock'] for name in
                                                         [*names, 'whole run']), []), rows)

    with open(args.out, 'w') as file:
        file.write('\n'.join(out))
    print(f'power phases: {args.out}')


# Phase boundaries
# The port register loads a beat at each clk_core edge at which beat_valid is
# high, and the slices take it at the next edge. The beat phase runs from the
# edge at which the slices take their first beat to the edge after their last
# one, which the slices' entry registers must confirm.
def beat_phase(path):
    file = open(path)
    names = waveform_scope(file)
    where = {name: code for code, aliases in names.items() for bits in aliases for name in bits if len(bits) == 1}
    for port in ('clk_core', 'beat_valid'):
        if port not in where:
            stop(f'the waveform has no {port}')
    entries = {where[name] for name in where if re.fullmatch(r'gen_phase\[\d\]\.u_slice\.entry_beat_valid', name)}
    clock, valid = where['clk_core'], where['beat_valid']
    values, edges, loads, entry_rises, entry_falls = {}, [], [], [], []
    block, time = [], 0

    def settle():
        rising = any(code == clock and value == '1' and values.get(code) == '0' for code, value in block)
        if rising:
            edges.append(time)
            if values.get(valid) == '1':
                loads.append(len(edges) - 1)
        for code, value in block:
            if code in entries and values.get(code, 'x') + value in ('01', '10'):
                (entry_rises if value == '1' else entry_falls).append(time)
            values[code] = value

    for line in file:
        first = line[0]
        if first == '#':
            settle()
            block, time = [], int(line[1:])
        elif first in '01xzXZ':
            code = line[1:].rstrip('\n')
            if code == clock or code == valid or code in entries:
                block.append((code, first.lower()))
    settle()
    file.close()
    if not loads:
        stop(f'{path}: beat_valid is never high at a clk_core edge')
    first, last = loads[0] + 1, loads[-1] + 2
    if last >= len(edges):
        stop(f'{path}: the beat phase would end at clk_core edge {last}, after the waveform\'s last edge '
             f'({len(edges) - 1} at {edges[-1] / 1000:.3f} ns)')
    if not entries:
        stop(f'{path}: the waveform has no slice entry register (gen_phase[*].u_slice.entry_beat_valid)')
    if min(entry_rises, default=None) != edges[first] or max(entry_falls, default=None) != edges[last]:
        stop(f'{path}: the slices\' entry registers hold beats from {min(entry_rises, default=0) / 1000:.3f} to '
             f'{max(entry_falls, default=0) / 1000:.3f} ns, not from {edges[first] / 1000:.3f} to '
             f'{edges[last] / 1000:.3f} ns')
    return edges[first], edges[last], first, last, len(loads)


def bounds(args):
    start, end, first, last, beats = beat_phase(args.vcd)
    print(f'beat phase: {beats} beats at the port, clk_core edges {first} to {last}, '
          f'{start / 1000:.3f} to {end / 1000:.3f} ns')
    with open(args.out, 'w') as file:
        file.write(f'{start / 1000:.3f} {end / 1000:.3f}\n')


# The figures of one grade, whole run and phases
def grade_runs(paths, names):
    whole, parts = None, []
    for path in paths:
        with open(path) as file:
            run = json.load(file)
        if 'beats' not in run or 'register_tables' not in run:
            stop(f'{path} has no beat analysis or no registers by the kit\'s tables')
        if 'window_ns' in run:
            parts.append(run)
        elif whole is not None:
            stop('two whole runs')
        else:
            whole = run
    if whole is None:
        stop('no whole run')
    if len({run['period_ns'] for run in [whole, *parts]}) != 1:
        stop(f'the splits are of several grades: {sorted({run["period_ns"] for run in [whole, *parts]})}')
    parts.sort(key=lambda run: run['window_ns'][0])
    if len(parts) != len(names):
        stop(f'{len(parts)} phases for {len(names)} names')
    edges = [0.0] + [run['window_ns'][1] for run in parts]
    starts = [run['window_ns'][0] for run in parts]
    if any(abs(a - b) > 1e-6 for a, b in zip(edges, starts)) or abs(edges[-1] - whole['workload_ns']) > 1e-6:
        stop(f'the phases do not cover the run from 0 to {whole["workload_ns"]:.3f} ns end to end: '
             f'{[run["window_ns"] for run in parts]}')
    return whole, parts


def figures(args):
    names = args.names.split(',')
    whole, parts = grade_runs(args.json, names)
    reference = None
    if args.reference:
        with open(args.reference) as file:
            reference = json.load(file)['figures']
        if (abs(float(reference['period_ns']) - float(whole['period_ns'])) > 1e-6
                or abs(reference['workload_ns'] - whole['workload_ns']) > 1.0):
            stop(f"sign-off's run has clk_core at {reference['period_ns']} ns and lasts {reference['workload_ns']} ns, "
                 f"this one {whole['period_ns']} and {whole['workload_ns']:.3f} ns")
    rows, clock_rows = [], []
    for name, run in [*zip(names, parts), ('whole run', whole)]:
        start, end = run.get('window_ns', [0.0, run['workload_ns']])
        counted = run['total_with_counted_sram_edges_mw']
        rows.append([name, f'{start:.3f} to {end:.3f}', run['beats']['cycles'], run['beats']['beats_at_port'],
                     mw(run['total_mw']), mw(counted), mw(run['total_with_register_tables_mw']),
                     mw(run['total_physical_mw']),
                     mw(reference['power_mw']) if reference and name == 'whole run' else ''])
        stages = defaultdict(float)
        for key, part in run['clock_tree'].items():
            stages[key.split(' ', 1)[1]] += part['total']
        clock_rows.append([name] + [mw(stages[stage]) for stage in CLOCK_STAGES.values()]
                          + [mw(run['clock_network_mw'])])
    grade = f"{whole['period_ns']} ns"
    note = ('Sign-off gives the whole run only.' if reference else
            'No sign-off report was given, so its column is blank.')
    text = [f"Generated by scripts/power_split.py figures from the splits at {grade}.", '',
            f'Power at {grade}', '~' * len(f'Power at {grade}'), '',
            rst_table(['Phase', 'Window (ns)', 'Cycles', 'Beats', 'Tool (mW)', 'Banks counted (mW)',
                       "Flops by the kit's tables (mW)", 'Both (mW)', 'Sign-off (mW)'], rows), '',
            f'The banks are counted edge by edge and the flops\' clock pins by the kit\'s tables, each in place of '
            f'the tool\'s figure, and both together in the next column. {note}', '',
            f'Clock network at {grade}', '~' * len(f'Clock network at {grade}'), '',
            rst_table(['Phase', 'Root to branch gates (mW)', 'Branch gates to gates (mW)',
                       'Gates to registers (mW)', 'Clock network (mW)'], clock_rows), '']
    with open(args.out, 'w') as file:
        file.write('\n'.join(text))
    print(f'power figures {grade}: ' + ', '.join(f'{row[0]} {row[4]} / {row[7]} mW' for row in rows))


# Plan items before and after
# The estimated ranges come from the plan's table of the estimated total, as
# savings in mW at each grade and changes in cells.
PLAN_ITEMS = ('slice branch gates', 'accumulator upper halves', 'ungated registers', 'family branch gates',
              'hold buffers', 'tie cells')


def plan_estimates(path):
    text = open(path).read()
    start = text.find('Estimated total\n~~~')
    if start < 0:
        stop(f'{path} has no section "Estimated total"')
    rows = {}
    for line in text[start:].split('\n')[4:]:
        if line.startswith('='):
            if rows:
                break
            continue
        fields = re.split(r'\s{2,}', line.strip())
        if fields and fields[0] in PLAN_ITEMS:
            rows[fields[0]] = fields[1:]
    missing = [item for item in PLAN_ITEMS if item not in rows]
    if missing:
        stop(f'the plan\'s estimated total lacks {missing}')

    def saving(field):
        numbers = re.findall(r'-?\d+\.?\d*', field)
        if not numbers:
            return None
        values = sorted(0.0 - float(value) + 0.0 for value in numbers)
        return values[0], values[-1]

    return {item: {'6.009': saving(fields[0]), '7.011': saving(fields[1]), 'cells': fields[2] if len(fields) > 2
                   else ''} for item, fields in rows.items()}


def item_power(run, item, ungated):
    data = run['items']
    if item == 'ungated registers':
        registers = data[item]['registers']
        found = [name for name in ungated if name in registers]
        return sum(registers[name]['clock_pin_mw'] + registers[name]['share_mw'] for name in found), len(found)
    return data[item]['mw'], data[item].get('cells')


def compare(args):
    estimates = plan_estimates(args.plan)
    text = ['Generated by scripts/power_split.py compare from the splits before and after.', '']
    differences = []
    for name, before_path, after_path in args.pair:
        runs = []
        for path in (before_path, after_path):
            with open(path) as file:
                run = json.load(file)
            if 'items' not in run or 'register_tables' not in run:
                stop(f'{path} has no plan items or no registers by the kit\'s tables')
            runs.append(run)
        before, after = runs
        if before['period_ns'] != after['period_ns']:
            stop(f'the splits of {name} are at different grades ({before["period_ns"]} and {after["period_ns"]} ns)')
        if ('window_ns' in before) != ('window_ns' in after):
            stop(f'of the splits of {name}, one covers the whole run and the other a window')
        ungated = sorted(reg for reg, data in before['items']['ungated registers']['registers'].items()
                         if data['gate'] is None and data['unit'] not in ('top level', 'ring interface'))
        rows = []
        for item in PLAN_ITEMS:
            old, old_count = item_power(before, item, ungated)
            new, new_count = item_power(after, item, ungated)
            if item == 'ungated registers' and not new_count:
                stop(f'none of the {len(ungated)} ungated registers of the first split is in the second')
            estimate = estimates[item][before['period_ns']] if 'window_ns' not in before else None
            saved = old - new
            differences.append(saved)
            verdict = ''
            if estimate:
                low, high = estimate
                verdict = 'inside' if low - 0.0005 <= saved <= high + 0.0005 else 'below' if saved < low else 'above'
            counts = ''
            if item in ('hold buffers', 'tie cells'):
                counts = f'{old_count} to {new_count} ({new_count - old_count:+d}, plan {estimates[item]["cells"]})'
                differences.append(new_count - old_count)
            elif item == 'ungated registers':
                counts = f'{old_count} registers, {new_count} found'
            rows.append([item, mw(old), mw(new), mw(saved),
                         f'{estimate[0]:.2f} to {estimate[1]:.2f}' if estimate else 'not given', verdict, counts])
        for label, key in (('total, tool', 'total_mw'), ('total, banks counted', 'total_with_counted_sram_edges_mw'),
                           ("total, flops by the kit's tables", 'total_with_register_tables_mw'),
                           ('total, both', 'total_physical_mw')):
            differences.append(before[key] - after[key])
            rows.append([label, mw(before[key]), mw(after[key]), mw(before[key] - after[key]), '', '', ''])
        title = f'{name} at {before["period_ns"]} ns'
        text += [title, '~' * len(title), '',
                 rst_table(['Item', 'Before (mW)', 'After (mW)', 'Saving (mW)', 'Plan (mW)', 'Against the plan',
                            'Cells'], rows), '']
    if args.same and any(abs(value) > 1e-9 for value in differences):
        stop(f'the splits differ although they should be the same: '
             f'{[round(value, 6) for value in differences if abs(value) > 1e-9][:5]}')
    with open(args.out, 'w') as file:
        file.write('\n'.join(text))
    print(f'power compare: {args.out}' + (', every item the same' if args.same else ''))


def sta_groups(path):
    groups = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) >= 5 and fields[0] in ('Sequential', 'Combinational', 'Clock', 'Macro'):
                groups[fields[0].lower()] = float(fields[4]) * 1e3
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)
    command = commands.add_parser('activity', help='pin activity of every instance from the net activity')
    command.add_argument('--connectivity', required=True)
    command.add_argument('--saif', required=True)
    command.add_argument('--pins', required=True)
    command.add_argument('--clocks-only', required=True)
    command.add_argument('--data-inputs', required=True)
    command = commands.add_parser('window', help='net activity over a time window of the waveform')
    command.add_argument('--vcd', required=True)
    command.add_argument('--saif', required=True, help='activity of the whole run, for its nets and header')
    command.add_argument('--from-ns')
    command.add_argument('--to-ns')
    command.add_argument('--compare', action='store_true', help='stop unless every net agrees with --saif')
    command.add_argument('--out', required=True)
    command = commands.add_parser('split', help='tables of the power split')
    command.add_argument('--connectivity', required=True)
    command.add_argument('--annotation', required=True)
    command.add_argument('--instances', required=True)
    command.add_argument('--clocks-only', required=True)
    command.add_argument('--data-inputs', required=True)
    command.add_argument('--saif', required=True)
    command.add_argument('--vcd')
    command.add_argument('--from-ns', help='start of the window that the activity file covers')
    command.add_argument('--to-ns', help='its end, by default the end of the run')
    command.add_argument('--sram-liberty')
    command.add_argument('--cell-liberty', help='cell Liberty, for the registers\' clock pins edge by edge')
    command.add_argument('--clock-slews', help='slews at the registers\' clock pins')
    command.add_argument('--report')
    command.add_argument('--reference')
    command.add_argument('--grade', required=True)
    command.add_argument('--period', required=True)
    command.add_argument('--out', required=True)
    command = commands.add_parser('phases', help='tables of the phases of the run at each grade')
    command.add_argument('--json', action='append', required=True, help='split of the whole run or of a window')
    command.add_argument('--names', required=True, help='names of the phases in time order, comma separated')
    command.add_argument('--out', required=True)
    command = commands.add_parser('registers', help='register clock pins edge by edge by the kit\'s tables')
    command.add_argument('--connectivity', required=True)
    command.add_argument('--saif', required=True)
    command.add_argument('--vcd', required=True)
    command.add_argument('--cell-liberty', required=True)
    command.add_argument('--clock-slews', required=True)
    command = commands.add_parser('bounds', help='the beat phase of the workload waveform')
    command.add_argument('--vcd', required=True)
    command.add_argument('--out', required=True)
    command = commands.add_parser('figures', help='power of one grade over the whole run and its phases')
    command.add_argument('--json', action='append', required=True, help='split of the whole run or of a phase')
    command.add_argument('--names', required=True, help='names of the phases in time order, comma separated')
    command.add_argument('--reference', help='sign-off report')
    command.add_argument('--out', required=True)
    command = commands.add_parser('compare', help='each plan item before and after')
    command.add_argument('--pair', nargs=3, action='append', required=True, metavar=('NAME', 'BEFORE', 'AFTER'),
                         help='name of the run or phase, and its split before and after')
    command.add_argument('--plan', required=True, help='the plan with its table of the estimated total')
    command.add_argument('--same', action='store_true', help='stop unless every figure is the same in both')
    command.add_argument('--out', required=True)
    command = commands.add_parser('record', help='tables of two grades side by side')
    command.add_argument('--json', action='append', required=True)
    command.add_argument('--gates', type=int, default=16)
    command.add_argument('--out', required=True)
    args = parser.parse_args()
    if args.command == 'activity':
        activity(args)
    elif args.command == 'window':
        window(args)
    elif args.command == 'record':
        record(args)
    elif args.command == 'phases':
        phases(args)
    elif args.command == 'bounds':
        bounds(args)
    elif args.command == 'registers':
        registers_command(args)
    elif args.command == 'figures':
        figures(args)
    elif args.command == 'compare':
        compare(args)
    else:
        split_command(args)


if __name__ == '__main__':
    sys.setrecursionlimit(20000)
    main()
