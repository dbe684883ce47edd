# Difference between two GDS files of the same block, run by KLayout in batch mode:
#   klayout -zz -r scripts/gds_diff.py -rd base=BASE.gds -rd changed=CHANGED.gds
# Prints, for each layer and datatype of the top cell's own shapes (wires,
# vias, pins and fill; the cells' layouts are compared as placements), the
# area that only one side holds, and whether any cell placement differs. It
# fails on an unreadable file, on a top cell that differs by name, and when
# the two files hold no difference at all.

import sys

import pya


def read(path):
    layout = pya.Layout()
    layout.read(path)
    return layout


def placements(layout):
    top = layout.top_cell()
    found = set()
    for instance in top.each_inst():
        found.add((instance.cell.name, str(instance.trans)))
    return top, found


base_layout = read(base)
changed_layout = read(changed)
base_top, base_cells = placements(base_layout)
changed_top, changed_cells = placements(changed_layout)
if base_top.name != changed_top.name:
    print(f"gds_diff: top cells differ: {base_top.name} and {changed_top.name}")
    sys.exit(1)

# Placements of library cells and macros, and of the via cells by name
only = base_cells ^ changed_cells
cells_only = [entry for entry in only if "_ASAP7_" in entry[0] or entry[0].startswith("fakeram")]
vias_only = {}
for name, _ in only:
    if "_ASAP7_" not in name and not name.startswith("fakeram"):
        vias_only[name] = vias_only.get(name, 0) + 1
moved = len(only)
print(f"gds_diff: cell placements only on one side: {len(cells_only)}")
for name in sorted(vias_only):
    print(f"gds_diff: via cell {name}: {vias_only[name]} placements only on one side")

layers = {}
for layout in (base_layout, changed_layout):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.setdefault((info.layer, info.datatype), None)

scale = base_layout.dbu
differing = 0
for key in sorted(layers):
    regions = []
    for layout, top in ((base_layout, base_top), (changed_layout, changed_top)):
        index = layout.find_layer(key[0], key[1])
        region = pya.Region()
        if index is not None:
            region = pya.Region(top.shapes(index))
        regions.append(region)
    only = regions[0] ^ regions[1]
    area = only.area() * scale * scale
    if area > 0:
        differing += 1
    print(f"gds_diff: layer {key[0]}/{key[1]}: {area:.3f} um2 on one side only")

if moved == 0 and differing == 0:
    print("gds_diff: the two files hold the same layout")
    sys.exit(1)
print(f"gds_diff: {differing} layers differ")
