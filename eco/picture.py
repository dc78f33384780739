# Close-ups of the ECO's new cells in the routed top, drawn from its GDS
#
# klayout -zz -r picture.py -rd gds=GDS -rd def=DEF -rd cells=LIST -rd lyp=LYP -rd out=PREFIX

import re

import pya

# Places of the new cells, from the routed DEF
names = set(open(cells).read().split())
places = []
unit = 1000.0
with open(globals()["def"]) as text:
    for line in text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            unit = float(line.split()[3])
        match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if match and match.group(1) in names:
            places.append((match.group(1), match.group(2), int(match.group(3)) / unit, int(match.group(4)) / unit))

# Groups of cells within 100 um of one another
groups = []
for name, master, x, y in places:
    for group in groups:
        if any(abs(x - gx) < 100 and abs(y - gy) < 100 for _, _, gx, gy in group):
            group.append((name, master, x, y))
            break
    else:
        groups.append([(name, master, x, y)])

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
dbu = layout.dbu

# New cells as a marker layer over the drawn layers
marker = layout.layer(pya.LayerInfo(1000, 0, "eco"))
cell_heights = 3.78
for name, master, x, y in places:
    width = layout.cell(master).dbbox().width() if layout.cell(master) else 1.0
    top.shapes(marker).insert(pya.DBox(x, y, x + width, y + cell_heights))

view = pya.LayoutView()
index = view.show_layout(layout, False)
view.load_layer_props(lyp)
view.max_hier()
properties = pya.LayerPropertiesNode()
properties.source = "1000/0@1"
properties.fill_color = 0xFF2020
properties.frame_color = 0xFF2020
properties.dither_pattern = 0
properties.width = 2
view.insert_layer(view.end_layers(), properties)

for number, group in enumerate(sorted(groups, key=len, reverse=True), 1):
    xs = [x for _, _, x, _ in group]
    ys = [y for _, _, _, y in group]
    box = pya.DBox(min(xs) - 20, min(ys) - 20, max(xs) + 30, max(ys) + 25)
    view.zoom_box(box)
    view.save_image("%s_%d.png" % (out, number), 1200, int(1200 * box.height() / box.width()) or 600)
    print("picture %d: %d new cells, %.0f %.0f to %.0f %.0f um" % (number, len(group), box.left, box.bottom, box.right, box.top))
