# Items of a strict antenna report, with a verdict
#
# python3 antenna_report.py REPORT.lyrdb NAME


import re
import sys
import xml.etree.ElementTree as ElementTree

ANTENNA_RATIO_LIMIT = 220.0

path, name = sys.argv[1], sys.argv[2]
try:
    root = ElementTree.parse(path).getroot()
except (OSError, ElementTree.ParseError) as error:
    print(f"FAIL strict antenna: {name}: {path} can't be read ({error})")
    sys.exit(1)

counts = {}
ratios = []
for item in root.iter("item"):
    category = (item.findtext("category") or "").strip("'")
    counts[category] = counts.get(category, 0) + 1
    found = []
    for value in item.iter("value"):
        text = value.text or ""
        # the deck writes each ratio as "[#sum_m1_m2] float: 303.88"
        match = re.match(r"\s*(?:\[[^\]]*\]\s*)?(?:float|text):\s*'?([0-9.eE+-]+)", text)
        if match:
            found.append(float(match.group(1)))
    if found:
        ratios.append(max(found))

items = sum(counts.values())
for category, count in sorted(counts.items()):
    print(f"strict antenna: {name}: {count} items in {category}")
if items and len(ratios) < items:
    print(f"FAIL strict antenna: {name}: {items} items, of which {items - len(ratios)} carry no ratio")
    sys.exit(1)
worst = max(ratios) if ratios else 0.0
over = [ratio for ratio in ratios if ratio > ANTENNA_RATIO_LIMIT]
if over:
    print(f"FAIL strict antenna: {name}: {len(over)} of {items} ratios over {ANTENNA_RATIO_LIMIT:g}, worst {worst:.1f}")
    sys.exit(1)
print(f"PASS strict antenna: {name}: {items} items, worst ratio {worst:.1f} (at most {ANTENNA_RATIO_LIMIT:g})")
