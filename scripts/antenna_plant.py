# Window of a top's GDS around one partition-edge diode, with and without it
#
# klayout -zz -r antenna_plant.py -rd gds=GDS -rd def=DEF -rd block_def=DEF
#   -rd block=MASTER -rd cell_lef=LEF -rd diode=NAME -rd margin=UM -rd out=DIR

import json
import re
import sys

import pya

DIODE_MASTER = "sg13g2_antennanp"
NAME_PROPERTY = 1

top_def = globals()["def"]
margin_um = float(margin)


def fail(message):
    print(f"FAIL antenna plant: {message}")
    sys.exit(1)


def read_def(path, wanted_net):
    """Return the units, the components and the nets that wanted_net(connections) accepts."""
    units = None
    components = {}
    nets = {}
    section = None
    current = None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("COMPONENTS "):
                section = "components"
            elif text.startswith("NETS "):
                section = "nets"
            elif text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
            elif section == "components" and text.startswith("- "):
                match = re.match(r"- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if match:
                    components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
            elif section == "nets":
                if text.startswith("- "):
                    current = {"name": text.split()[1], "pins": re.findall(r"\( (\S+) (\S+) \)", text), "wires": []}
                elif current is None:
                    continue
                elif text.startswith("(") and not current["wires"]:
                    current["pins"] += re.findall(r"\( (\S+) (\S+) \)", text)
                elif text.startswith("+ ROUTED") or text.startswith("NEW"):
                    current["wires"].append(text)
                if text.endswith(";"):
                    if wanted_net(current["pins"]):
                        nets[current["name"]] = current
                    current = None
    if units is None:
        fail(f"{path} has no UNITS line")
    return units, components, nets


def wire_points(net):
    points = []
    for text in net["wires"]:
        for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", text):
            if x != "*":
                last_x = int(x)
            if y != "*":
                last_y = int(y)
            points.append((last_x, last_y))
    return points


# Pin directions of the cells
directions = {}
with open(cell_lef) as stream:
    for line in stream:
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["PIN"]:
            pin_name = words[1]
        elif words[:1] == ["DIRECTION"]:
            directions[(macro, pin_name)] = words[1]

# The diode's net at the top
def_units, components, nets = read_def(top_def, lambda pins: (diode, "A") in pins)
if diode not in components or components[diode][0] != DIODE_MASTER:
    fail(f"{diode} is no {DIODE_MASTER} of {top_def}")
if len(nets) != 1:
    fail(f"{diode} sits on {len(nets)} nets of {top_def}")
net = next(iter(nets.values()))
diodes = [name for name, _ in net["pins"] if components.get(name, ("",))[0] == DIODE_MASTER]
if diodes != [diode]:
    fail(f"net {net['name']} has the diodes {' '.join(diodes)}, so removing one proves nothing")

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
to_dbu = 1.0 / (def_units * layout.dbu)


def def_box(x, y, master):
    """Box of a placed cell, from its GDS cell's extent, in layout units."""
    cell = layout.cell(master)
    if cell is None:
        fail(f"{gds} has no cell {master}")
    origin = pya.Point(round(x * to_dbu), round(y * to_dbu))
    return pya.Box(origin, origin + pya.Vector(cell.bbox().width(), cell.bbox().height()))


# Cells and wires of the net
# A partition pin adds the partition's own net behind it, so that the window
# also holds the wires and the driver or gates inside the partition.
points = [pya.Point(round(x * to_dbu), round(y * to_dbu)) for x, y in wire_points(net)]
cells = []
for name, pin in net["pins"]:
    master, x, y, orientation = components[name]
    if master != block:
        cells.append({"name": name, "pin": pin, "master": master, "box": def_box(x, y, master),
                      "direction": directions.get((master, pin), "unknown")})
        continue
    if orientation != "N":
        fail(f"{name} is placed {orientation}, and only N is handled")
    _, block_components, block_nets = read_def(block_def, lambda pins: ("PIN", pin) in pins)
    if len(block_nets) != 1:
        fail(f"{block_def} has {len(block_nets)} nets on pin {pin}")
    inner = next(iter(block_nets.values()))
    for inner_name, inner_pin in inner["pins"]:
        if inner_name == "PIN":
            continue
        inner_master, inner_x, inner_y, _ = block_components[inner_name]
        if inner_master == DIODE_MASTER:
            fail(f"net {net['name']} also has {inner_name} inside {name}")
        cells.append({"name": f"{name}/{inner_name}", "pin": inner_pin, "master": inner_master,
                      "box": def_box(x + inner_x, y + inner_y, inner_master),
                      "direction": directions.get((inner_master, inner_pin), "unknown")})
    points += [pya.Point(round((x + px) * to_dbu), round((y + py) * to_dbu)) for px, py in wire_points(inner)]

extent = pya.Box()
for point in points:
    extent += point
for cell in cells:
    extent += cell["box"]
window = extent.enlarged(round(margin_um / layout.dbu))

# The diode in the GDS
found = [inst for inst in top.each_inst() if inst.property(NAME_PROPERTY) == diode]
if len(found) != 1 or found[0].cell.name != DIODE_MASTER:
    fail(f"{gds} has {len(found)} top instances named {diode}")
removed = found[0]
removed_box = removed.bbox()
removed_trans = removed.trans
diode_box = def_box(*components[diode][1:3], DIODE_MASTER)
if not removed_box.overlaps(diode_box):
    fail(f"{diode} lies at {removed_box} in the GDS but at {diode_box} in the DEF")


def write_window(path):
    clipped = layout.cell(layout.clip(top.cell_index(), window))
    name = top.name
    top.name = f"{name}_whole"
    clipped.name = name
    options = pya.SaveLayoutOptions()
    options.select_cell(clipped.cell_index())
    layout.write(path, options)
    clipped.name = f"{name}_window"
    top.name = name
    kept = [inst for inst in clipped.each_inst()
            if inst.cell.name.split("$")[0] == DIODE_MASTER and inst.trans == removed_trans]
    clipped.delete()
    return len(kept)


unplanted = write_window(f"{out}/unplanted.gds")
removed.delete()
planted = write_window(f"{out}/planted.gds")
if (unplanted, planted) != (1, 0):
    fail(f"{diode} is {unplanted} times in the unplanted window and {planted} times in the planted one")

# Record for the verdict
micron = layout.dbu
record = {
    "diode": diode,
    "location_um": [components[diode][1] / def_units, components[diode][2] / def_units],
    "net": net["name"],
    "window_um": [window.left * micron, window.bottom * micron, window.right * micron, window.top * micron],
    "cells": [{"name": cell["name"], "pin": cell["pin"], "master": cell["master"], "direction": cell["direction"],
               "box_um": [cell["box"].left * micron, cell["box"].bottom * micron,
                          cell["box"].right * micron, cell["box"].top * micron]} for cell in cells],
}
with open(f"{out}/plant.json", "w") as stream:
    json.dump(record, stream, indent=1)

x, y = record["location_um"]
print(f"antenna plant: removed {diode} ({DIODE_MASTER}) at ({x:.3f}, {y:.3f}) um from net {net['name']}")
for cell in record["cells"]:
    print(f"antenna plant: net {net['name']} reaches {cell['name']}/{cell['pin']} ({cell['master']}, {cell['direction'].lower()})")
left, bottom, right, upper = record["window_um"]
print(f"antenna plant: window ({left:.3f}, {bottom:.3f}) to ({right:.3f}, {upper:.3f}) um holds the whole net"
      f" with {margin_um:g} um to spare")
