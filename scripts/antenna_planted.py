# Verdict of the strict antenna check on a top with one diode taken out
#
# python3 antenna_planted.py PLANT.json WHOLE.lyrdb WHOLE.gds UNPLANTED.lyrdb PLANTED.lyrdb

import json
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

ANTENNA_RATIO_LIMIT = 220.0

# Cumulative metal ratio that the deck judges in each Ant.b category
RATIO_TAGS = {
    "Ant.b_Metal1": "m1_ratio",
    "Ant.b_Metal2": "sum_m1_m2",
    "Ant.b_Metal3": "sum_m1_m3",
    "Ant.b_Metal4": "sum_m1_m4",
    "Ant.b_Metal5": "sum_m1_m5",
    "Ant.b_TopMetal1": "sum_m1_tm1",
    "Ant.b_TopMetal2": "sum_m1_tm2",
}

record_path, whole_path, whole_gds, unplanted_path, planted_path = sys.argv[1:6]


def fail(message):
    print(f"FAIL strict antenna planted: {message}")
    sys.exit(1)


def read_items(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"{path} can't be read ({error})")
    return root.findtext("top-cell"), list(root.iter("item"))


# Both unplanted layouts
whole_top, whole_items = read_items(whole_path)
if whole_items:
    fail(f"the whole top already gives {len(whole_items)} items in {whole_path}")
if os.path.getmtime(whole_path) < os.path.getmtime(whole_gds):
    fail(f"{whole_path} is older than {whole_gds}")
_, unplanted_items = read_items(unplanted_path)
if unplanted_items:
    fail(f"the unplanted window gives {len(unplanted_items)} items, so the window itself is at fault")
print("strict antenna planted: 0 items on the whole top and 0 in the unplanted window")

# Items on the planted window
with open(record_path) as stream:
    record = json.load(stream)
gates = [cell for cell in record["cells"] if cell["name"] != record["diode"] and cell["direction"] == "INPUT"]
if not gates:
    fail(f"net {record['net']} has no input pin in {record_path}")
planted_top, planted_items = read_items(planted_path)
found = 0
for item in planted_items:
    category = (item.findtext("category") or "").strip("'")
    cell = item.findtext("cell")
    values = [value.text or "" for value in item.iter("value")]
    ratios = dict(re.findall(r"\[#(\w+)\] float: ([0-9.eE+-]+)", "\n".join(values)))
    polygon = re.search(r"polygon: \(([^)]*)\)", "\n".join(values))
    if category not in RATIO_TAGS or cell != planted_top or polygon is None:
        print(f"strict antenna planted: item in {category} of cell {cell} is not judged here")
        continue
    if RATIO_TAGS[category] not in ratios:
        fail(f"an item in {category} has no value {RATIO_TAGS[category]}")
    ratio = float(ratios[RATIO_TAGS[category]])
    points = [tuple(float(number) for number in pair.split(",")) for pair in polygon.group(1).split(";")]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    on_net = [gate["name"] for gate in gates
              if gate["box_um"][0] <= min(xs) and max(xs) <= gate["box_um"][2]
              and gate["box_um"][1] <= min(ys) and max(ys) <= gate["box_um"][3]]
    where = f"({min(xs):.2f}, {min(ys):.2f}) to ({max(xs):.2f}, {max(ys):.2f}) um"
    if not on_net:
        fail(f"{category} ratio {ratio:.1f} at {where} is not on a gate of net {record['net']},"
             f" though only its diode was removed")
    print(f"strict antenna planted: {category} ratio {ratio:.1f} at {where}, a gate of {on_net[0]}")
    if ratio > ANTENNA_RATIO_LIMIT:
        found += 1

if not found:
    fail(f"no item over {ANTENNA_RATIO_LIMIT:g} on net {record['net']} after removing {record['diode']}"
         f" ({len(planted_items)} items in all)")
print(f"PASS strict antenna planted: {found} items over {ANTENNA_RATIO_LIMIT:g} on net {record['net']}"
      f" without {record['diode']}")
