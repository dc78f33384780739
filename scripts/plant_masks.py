# Copy of a merged GDS with one planted change, the bad cases of the mask comparison
#
# klayout -b -r plant_masks.py -rd gds=GDS -rd out=GDS
#   -rd layers=LYP -rd cell=CELL -rd layer=NAME    (a rectangle in CELL)
#   -rd cell_lef=LEF -rd move=CELL                 (one placement moved by a site)

import re
import sys
import xml.etree.ElementTree as ElementTree

import pya

RECTANGLE_UM = (2.0, 1.0)
SEARCH_PITCH_UM = 10.0
NAME_PROPERTY = 1


def fail(message):
    print(f"FAIL plant: {message}")
    sys.exit(1)


def layer_of(path, wanted):
    for entry in ElementTree.parse(path).iter("properties"):
        if (entry.findtext("name") or "").strip() == wanted:
            layer, _, datatype = (entry.findtext("source") or "").split("@")[0].strip().partition("/")
            return int(layer), int(datatype)
    fail(f"{path} has no layer {wanted}")


def site_width(path):
    with open(path) as lef:
        match = re.search(r"^SITE\s+CoreSite\b.*?^\s*SIZE\s+([\d.]+)\s+BY", lef.read(), re.M | re.S)
    if not match:
        fail(f"{path} has no CoreSite")
    return float(match.group(1))


layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
dbu = layout.dbu

if "move" in globals():
    # The placement of the cell nearest the middle of the top
    middle = top.bbox().center()
    chosen = None
    for instance in top.each_inst():
        if instance.cell.name != move:
            continue
        distance = (instance.trans.disp - pya.Vector(middle.x, middle.y)).length()
        if chosen is None or distance < chosen[0]:
            chosen = (distance, instance)
    if chosen is None:
        fail(f"{top.name} places no {move}")
    instance = chosen[1]
    before = instance.trans
    step = round(site_width(cell_lef) / dbu)
    instance.transform(pya.Trans(step, 0))
    print(f"plant: {move} {instance.property(NAME_PROPERTY) or ''} moved from {before} to {instance.trans}")
else:
    # A rectangle where the cell has no shapes on that layer, so that the
    # whole of it shows in the comparison
    target = layout.cell(cell)
    if target is None:
        fail(f"{gds} has no cell {cell}")
    layer_index = layout.layer(pya.LayerInfo(*layer_of(layers, layer)))
    width = round(RECTANGLE_UM[0] / dbu)
    height = round(RECTANGLE_UM[1] / dbu)
    outline = target.bbox()
    pitch = round(SEARCH_PITCH_UM / dbu)
    spots = [(x, y) for x in range(outline.left, outline.right - width, pitch)
             for y in range(outline.bottom, outline.top - height, pitch)]
    spots.sort(key=lambda spot: (abs(spot[0] - outline.center().x) + abs(spot[1] - outline.center().y), spot))
    rectangle = None
    for x, y in spots:
        candidate = pya.Box(x, y, x + width, y + height)
        search = pya.RecursiveShapeIterator(layout, target, layer_index, candidate.enlarged(1, 1), True)
        if search.at_end():
            rectangle = candidate
            break
    if rectangle is None:
        fail(f"no free spot on {layer} in {cell}")
    target.shapes(layer_index).insert(rectangle)
    print(f"plant: {layer} rectangle {rectangle.to_dtype(dbu)} um in {cell}")

layout.write(out)
