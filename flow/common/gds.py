# GDS of a level: the routed DEF with the layouts of its cells and blocks
#
# klayout -zz -r gds.py -rd def=DEF -rd lefs="LEF ..." -rd gds="GDS ..."
#   -rd layer_map=MAP -rd out=GDS [-rd allow_empty=REGEXP]

import re
import sys

import pya

def_file = globals()["def"]
lef_files = lefs.split()
gds_files = gds.split()
empty_allowed = re.compile(globals().get("allow_empty", "^$"))

# Cell layouts
# Every macro of the DEF takes its cell from these files in place of the
# abstract that its LEF gives.
macro_layouts = []
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    macro_layouts.append(library)

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = layer_map
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_layouts = macro_layouts
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cells()
if len(top) != 1:
    sys.exit(f"gds: {len(top)} top cells in {def_file}")
top = top[0]

# Empty cells
# A cell without shapes has lost its layout, unless it is one of the SRAM
# kit's empty bit-cell placeholders.
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not empty_allowed.search(cell.name):
        empty.append(cell.name)
if empty:
    sys.exit("gds: cells without layout: " + " ".join(sorted(set(empty))[:20]))

# Pin shapes
# Pins that only sit on the text datatype are copied to the pin datatype,
# so that a level above and the rule decks see them.
moved = 0
for info in list(layout.layer_infos()):
    if info.datatype != 16:
        continue
    source = layout.layer(info)
    target = layout.layer(pya.LayerInfo(info.layer, 20))
    for cell in layout.each_cell():
        shapes = cell.shapes(source)
        if not shapes.is_empty():
            cell.shapes(target).insert(shapes)
            moved += shapes.size()
print(f"gds: {top.name}, {len(list(top.each_child_cell()))} cell kinds, {moved} pin shapes copied to datatype 20")

# No time stamp, so that the same DEF always gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
