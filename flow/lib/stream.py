# Routed DEF to GDS with the kit's cell layouts, run by KLayout in batch mode:
#   klayout -zz -r flow/lib/stream.py -rd def_file=IN.def -rd gds_file=OUT.gds \
#       -rd lefs="TECH.lef CELLS.lef ..." -rd cell_gds="CELLS.gds ..." -rd tech=KIT.lyt -rd black_boxes=PATTERN

import re
import sys

import pya

lef_files = lefs.split()
cell_gds_files = cell_gds.split()

# Reader options from the kit's technology file. Its LEF path is relative to
# the DEF's folder, and a DEF read from elsewhere silently loses its vias, so
# the LEF files are given here with full paths.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# LEF abstracts are cleared and filled from the cell GDS
masters = set()
for path in lef_files:
    with open(path) as lef:
        masters.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in masters:
        cell.clear()
for path in cell_gds_files:
    layout.read(path)

# Macros without a drawn layout stay empty and are read as black boxes
empty = [cell.name for cell in layout.each_cell()
         if cell.name in masters and cell.is_empty() and layout.cell(cell.cell_index()).parent_cells() > 0]
missing = [name for name in empty if not re.fullmatch(black_boxes, name)]
for name in sorted(set(empty) - set(missing)):
    print(f"stream: {name} has no layout and stays a black box")
if missing:
    print("stream: no layout for " + ", ".join(sorted(missing)))
    sys.exit(1)

# Zero times in the library and structure headers, so that the same DEF always
# gives the same bytes and the hand-off manifest repeats
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
save.select_cell(top.cell_index())
layout.write(gds_file, save)
print(f"stream: wrote {gds_file} with top cell {top.name}")
