"""Layout picture of the routed block, one colour per unit."""

import os
import re

import klayout.db as db
import klayout.lay as lay

def_file = os.environ['DEF_FILE']
image_file = os.environ['IMAGE_FILE']
lef_files = [
    os.path.join(os.environ['FLOW_HOME'], 'platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef'),
    os.path.join(os.environ['PDK_ROOT'], 'ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef'),
    os.path.join(os.environ['PDK_ROOT'], 'ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_64x32_c2.lef'),
]

# Units by instance name
# The final database keeps no placement regions, so the units are told apart
# by name as in flow/regions.tcl. The capture registers are found there by
# their connection to DOUT, and here by their register name.
UNITS = [
    ('spare', r'^spare_'),
    ('bank', r'^gen_phase\[(\d+)\][./]u_slice[./]u_bank[./]u_sram$'),
    ('capture', r'^gen_phase\[(\d+)\][./]u_slice[./]capture_word\[\d+\]\$_DFF_P_$'),
    ('slice', r'^gen_phase\[(\d+)\][./]u_slice[./]'),
    ('detector', r'^u_detector[./]'),
    ('sts_gen', r'^u_sts_gen[./]'),
    ('ring', r'^u_ring_if[./]'),
    ('ports', r'^u_(ingress|report|readback|core_ctrl)[./]'),
]
PHYSICAL_MASTER = re.compile(r'fill|decap|antenna')

# Colours and legend text, bottom layer first
STYLE = {
    'other': ('#c4c4c4', 'buffers and clock tree'),
    'ports': ('#e69f00', 'port logic'),
    'ring': ('#009e73', 'ring interface'),
    'sts_gen': ('#c9a0dc', 'STS generator'),
    'detector': ('#7d3c98', 'detector'),
    'slice': ('#56b4e9', 'slice'),
    'capture': ('#d55e00', 'DOUT capture'),
    'bank': ('#34425e', 'bank'),
}

# Spare cells, drawn 6 um larger over the units, so that a set shows
SPARE_MARGIN = 6.0
STYLE['spare'] = ('#e0115f', 'spare cells')

# Cells that an ECO added, drawn 4 um larger over the units when the start
# DEF is given
start_def = os.environ.get('START_DEF')
if start_def:
    STYLE['added'] = ('#e0115f', 'added by the ECO')

# A metal-only change: the spares it wired, drawn 12 um larger, and the nets
# it routed again, drawn 5 um wide, when their lists are given
used_spares_file = os.environ.get('USED_SPARES')
changed_nets_file = os.environ.get('CHANGED_NETS')
used_spares, changed_nets = set(), set()
if used_spares_file and changed_nets_file:
    with open(used_spares_file) as source:
        used_spares = {line.strip() for line in source if line.strip()}
    with open(changed_nets_file) as source:
        changed_nets = {line.strip().replace('\\', '') for line in source if line.strip()}
    STYLE['rerouted'] = ('#000000', 'nets routed by the change')
    STYLE['used'] = ('#00b050', 'spare cells it wired')

# Macro sizes
sizes = {}
for path in lef_files:
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ['MACRO']:
                macro = words[1]
            elif words[:1] == ['SIZE'] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))

# Placed instances
die = None
units = 1000
instances = []
with open(def_file) as source:
    for line in source:
        words = line.split()
        if words[:2] == ['UNITS', 'DISTANCE']:
            units = int(words[3])
        elif words[:1] == ['DIEAREA']:
            die = db.Box(int(words[2]), int(words[3]), int(words[6]), int(words[7]))
        elif words[:1] == ['COMPONENTS']:
            break
    statement = []
    for line in source:
        if line.startswith('END COMPONENTS'):
            break
        statement += line.split()
        if statement[-1:] != [';']:
            continue
        if 'PLACED' in statement or 'FIXED' in statement:
            at = statement.index('PLACED' if 'PLACED' in statement else 'FIXED')
            x, y, orient = int(statement[at + 2]), int(statement[at + 3]), statement[at + 5]
            instances.append((statement[1].replace('\\', ''), statement[2], x, y, orient))
        statement = []

# Wires of the changed nets, segment by segment
wires = db.Region()
if changed_nets:
    with open(def_file) as source:
        for line in source:
            if line.startswith('NETS'):
                break
        statement = []
        for line in source:
            if line.startswith('END NETS'):
                break
            statement += line.split()
            if statement[-1:] != [';']:
                continue
            if statement[1].replace('\\', '') in changed_nets:
                found = statement[1].replace('\\', '')
                points, routed = [], False
                for index, word in enumerate(statement):
                    if word in ('NEW', 'ROUTED', ';'):
                        points = []
                        routed = routed or word == 'ROUTED'
                    elif routed and word == '(' and statement[index + 3] == ')':
                        x, y = statement[index + 1], statement[index + 2]
                        x = points[-1][0] if x == '*' else int(x)
                        y = points[-1][1] if y == '*' else int(y)
                        if points:
                            wires.insert(db.Path([db.Point(*points[-1]), db.Point(x, y)], round(5.0 * units)).polygon())
                        points.append((x, y))
                changed_nets.discard(found)
            statement = []
    if changed_nets:
        raise SystemExit(f'layout_picture: no wires for {sorted(changed_nets)}')

start_names = set()
if start_def:
    with open(start_def) as source:
        for line in source:
            if line.startswith('COMPONENTS'):
                break
        for line in source:
            if line.startswith('END COMPONENTS'):
                break
            words = line.split()
            if words[:1] == ['-']:
                start_names.add(words[1].replace('\\', ''))

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell('korcula_rrx')
layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(STYLE)}
die_layer = layout.layer(100, 0)
bank_label_layer = layout.layer(101, 0)
slice_label_layer = layout.layer(102, 0)
legend_text_layer = layout.layer(103, 0)
top.shapes(die_layer).insert(die)

# Instance boxes by unit
patterns = [(name, re.compile(pattern)) for name, pattern in UNITS]
boxes = {name: db.Region() for name in STYLE}
banks = {}
slice_centres = {}
capture_phases = set()
for name, master, x, y, orient in instances:
    if PHYSICAL_MASTER.search(master):
        continue
    width, height = (round(size * units) for size in sizes[master])
    if orient in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    box = db.Box(x, y, x + width, y + height)
    unit = 'other'
    for candidate, pattern in patterns:
        match = pattern.match(name)
        if match:
            unit = candidate
            break
    if unit == 'bank':
        banks[int(match.group(1))] = box
    elif unit == 'slice':
        slice_centres.setdefault(int(match.group(1)), []).append(box.center())
    elif unit == 'capture':
        capture_phases.add(int(match.group(1)))
    if unit == 'spare':
        box = box.enlarged(round(SPARE_MARGIN * units))
    boxes[unit].insert(box)
    if start_def and name not in start_names:
        boxes['added'].insert(box.enlarged(round(4.0 * units)))
    if name in used_spares:
        boxes['used'].insert(box.enlarged(round(12.0 * units)))
if used_spares:
    boxes['rerouted'] = wires

# A renamed register or unit would drop out of its colour without a word.
for unit in STYLE:
    if boxes[unit].is_empty():
        raise SystemExit(f'layout_picture: no instances for {unit}')
for phase in range(8):
    if not (phase in banks and phase in slice_centres and phase in capture_phases):
        raise SystemExit(f'layout_picture: bank, slice or capture registers of phase {phase} missing')

# Gaps under four microns between cells are closed, because at 1.7 um a
# pixel the gaps left by the removed fill only add noise.
closing = round(2.0 * units)
for unit, region in boxes.items():
    if unit not in ('bank', 'added', 'used', 'rerouted'):
        region = region.sized(closing).sized(-closing)
    top.shapes(layers[unit]).insert(region)

# Bank and slice names
generator = db.TextGenerator.default_generator()


def lettering(text, height):
    return generator.text(text, layout.dbu, height / (generator.height() * generator.dbu()))


for phase, box in banks.items():
    text = lettering(f'bank {phase}', 40.0)
    text.move(box.center() - text.bbox().center())
    top.shapes(bank_label_layer).insert(text)

for phase, centres in slice_centres.items():
    centre = db.Point(sum(point.x for point in centres) // len(centres),
                      sum(point.y for point in centres) // len(centres))
    text = lettering(f'slice {phase}', 32.0)
    text.move(centre - text.bbox().center())
    top.shapes(slice_label_layer).insert(text)

# Legend under the die, in two rows
swatch = round(32.0 * units)
gap = round(14.0 * units)
column = round(600.0 * units)
legend_top = die.bottom - round(30.0 * units)
for index, unit in enumerate(reversed(STYLE)):
    x = die.left + (index % 4) * column
    y = legend_top - (index // 4) * (swatch + 2 * gap)
    top.shapes(layers[unit]).insert(db.Box(x, y - swatch, x + swatch, y))
    text = lettering(STYLE[unit][1], 28.0)
    text.move(db.Vector(x + swatch + gap, y - swatch + (swatch - text.bbox().height()) // 2) - text.bbox().p1)
    top.shapes(legend_text_layer).insert(text)
legend_bottom = y - swatch

# Drawing
view = lay.LayoutView()
view.set_config('background-color', '#ffffff')
view.set_config('grid-visible', 'false')
view.set_config('text-visible', 'false')
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def add_layer(layer, fill, frame):
    properties = lay.LayerProperties()
    info = layout.get_info(layer)
    properties.source = f'{info.layer}/{info.datatype}@1'
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)


add_layer(die_layer, '#f6f5f0', '#404040')
for unit in STYLE:
    colour = STYLE[unit][0]
    add_layer(layers[unit], colour, '#101820' if unit == 'bank' else colour)
add_layer(legend_text_layer, '#202020', '#202020')
add_layer(bank_label_layer, '#ffffff', '#ffffff')
add_layer(slice_label_layer, '#0b2a45', '#0b2a45')

frame = db.DBox(die.left * layout.dbu - 20.0, legend_bottom * layout.dbu - 20.0,
                die.right * layout.dbu + 20.0, die.top * layout.dbu + 20.0)
image_width = 1400
image_height = round(image_width * frame.height() / frame.width())
view.save_image_with_options(image_file, image_width, image_height, 0, 3, 0, frame, False)
print(f'layout_picture: {len(instances)} instances, {image_width} x {image_height} pixels, {image_file}')
