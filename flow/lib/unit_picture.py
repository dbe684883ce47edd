# Layout picture by unit: macros, the registers of each unit in its own
# colour, other cells in grey, and the signal pins; no wires or straps.
# Run by KLayout: klayout -zz -r unit_picture.py -rd def_file=F -rd lefs="..."
#   -rd png=OUT -rd pixels=WIDTH

import re

import klayout.db as db
import klayout.lay as lay

# Units by register name prefix, first match wins: (label, colour, patterns)
UNITS = [
    ('brick banks', 0x2f6fdf, [r'u_buffer\.g_bank']),
    ('gather and scatter network', 0x20b0b0, [r'u_buffer\.']),
    ('projection lanes', 0xe0a000, [r'u_proj\.g_lane']),
    ('projection queue, steppers, bundle', 0xf06020, [r'u_proj\.']),
    ('detector blur', 0xc040c0, [r'u_blur\.']),
    ('brick fill and drain', 0x30c030, [r'u_io\.']),
    ('APB, control and crossings', 0xf0f0f0, [r'u_apb\.', r'u_ctrl\.', r'u_cmd_cdc\.', r'u_status_cdc\.', r'u_rst']),
]
OTHER = 0x505050
MACRO = 0x8a8a8a
PIN = 0xff3030


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == 'MACRO':
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == 'SIZE':
                    sizes[name] = (float(words[1]), float(words[3]))
    if not sizes:
        raise RuntimeError('no MACRO SIZE read from the LEFs')
    return sizes


def read_def(path):
    units = 1000
    die = None
    cells = []
    pins = []
    section = None
    pin = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == 'UNITS':
                units = int(words[3])
            elif words[0] == 'DIEAREA':
                numbers = [int(w) for w in words if re.fullmatch(r'-?\d+', w)]
                die = [n / units for n in numbers[:4]]
            elif words[0] in ('COMPONENTS', 'PINS'):
                section = words[0]
            elif words[0] == 'END' and len(words) > 1 and words[1] in ('COMPONENTS', 'PINS'):
                section = None
            elif section == 'COMPONENTS' and words[0] == '-':
                match = re.search(r'\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', line)
                if match:
                    cells.append((words[1], words[2], int(match.group(2)) / units,
                                  int(match.group(3)) / units, match.group(4)))
            elif section == 'PINS':
                if words[0] == '-':
                    pin = {'name': words[1]}
                    pins.append(pin)
                match = re.search(r'\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', line)
                if match and pin is not None:
                    pin['rect'] = [int(match.group(i)) / units for i in range(1, 5)]
                match = re.search(r'\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)', line)
                if match and pin is not None:
                    pin['at'] = (int(match.group(2)) / units, int(match.group(3)) / units)
    if die is None or not cells:
        raise RuntimeError(f'{path}: no DIEAREA or no placed components')
    return die, cells, pins


def unit_of(name):
    for index, (_, _, patterns) in enumerate(UNITS):
        if any(re.match(pattern, name) for pattern in patterns):
            return index
    return None


lefs = lefs.split()  # noqa: F821 (set by -rd)
sizes = macro_sizes(lefs)
die, cells, pins = read_def(def_file)  # noqa: F821

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell('groundsel')
layers = {}
for key in ['other', 'macro'] + [str(i) for i in range(len(UNITS))] + ['pin', 'die']:
    layers[key] = layout.layer(len(layers) + 1, 0)

top.shapes(layers['die']).insert(db.DBox(*die))
for name, master, x, y, orient in cells:
    if re.match(r'(TAPCELL|FILLER|DECAP)', master):
        continue
    if master not in sizes:
        raise RuntimeError(f'no LEF size for {master}')
    width, height = sizes[master]
    if orient in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    if master.startswith('fakeram'):
        key = 'macro'
    else:
        unit = unit_of(name)
        key = 'other' if unit is None else str(unit)
    top.shapes(layers[key]).insert(db.DBox(x, y, x + width, y + height))

drawn_pins = 0
for pin in pins:
    if 'rect' not in pin or 'at' not in pin:
        continue
    x, y = pin['at']
    left, bottom, right, top_y = pin['rect']
    # Pins are drawn larger than they are, so that the edges read at this size
    top.shapes(layers['pin']).insert(db.DBox(x + left - 0.6, y + bottom - 0.6, x + right + 0.6, y + top_y + 0.6))
    drawn_pins += 1
if drawn_pins == 0:
    raise RuntimeError('no placed pins in the DEF')

view = lay.LayoutView()
view.set_config('background-color', '#000000')
view.set_config('grid-visible', 'false')
view.set_config('text-visible', 'false')
view.show_layout(layout, False)
view.clear_layers()


def add(key, colour, dither=0, frame=None):
    props = lay.LayerPropertiesNode()
    props.source = f'{layout.get_info(layers[key]).layer}/0@1'
    props.fill_color = colour
    props.frame_color = colour if frame is None else frame
    props.dither_pattern = dither
    props.width = 1
    view.insert_layer(view.end_layers(), props)


add('die', 0x000000, dither=1, frame=0x909090)
add('other', OTHER)
for index, (_, colour, _) in enumerate(UNITS):
    add(str(index), colour)
add('macro', MACRO, dither=1, frame=0xd0d0d0)
add('pin', PIN)
view.max_hier()
view.zoom_box(db.DBox(die[0] - 4, die[1] - 4, die[2] + 4, die[3] + 4))
size = int(pixels)  # noqa: F821
scale = (die[3] - die[1] + 8) / (die[2] - die[0] + 8)
view.save_image(png, size, int(size * scale))  # noqa: F821
print(f'unit_picture: {len(cells)} components, {drawn_pins} pins, wrote {png}')  # noqa: F821
