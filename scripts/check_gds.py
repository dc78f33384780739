# Merged GDS of a level: the blocks and macros that it places hold their own layout
#
# klayout -zz -r check_gds.py -rd gds=GDS -rd top=CELL -rd blocks="CELL ..."
#   -rd allow_empty=REGEXP -rd report=FILE

import re

import pya

problems = []
lines = []
empty_allowed = re.compile(globals().get("allow_empty", "^$"))

layout = pya.Layout()
try:
    layout.read(gds)
except Exception as error:
    problems.append(f"{gds} does not read: {error}")

tops = [cell.name for cell in layout.top_cells()] if not problems else []
if tops != [top]:
    problems.append(f"top cells {tops}, expected [{top}]")

# Every placed cell defined in the file and holding shapes of its own or below
if not problems:
    top_cell = layout.cell(top)
    called = [layout.cell(index) for index in top_cell.called_cells()]
    lines.append(f"{gds}: {len(called)} cells under {top}")
    for cell in called:
        if cell.is_ghost_cell():
            problems.append(f"{cell.name} is referenced but not defined")
        elif cell.is_empty() and not empty_allowed.search(cell.name):
            problems.append(f"{cell.name} has no layout")

    # The blocks and macros named, each with its count of shapes
    names = {cell.name for cell in called}
    for name in blocks.split():
        if name not in names:
            problems.append(f"{name} is not placed in {top}")
            continue
        cell = layout.cell(name)
        shapes = 0
        for layer in layout.layer_indexes():
            shapes += sum(1 for _ in cell.begin_shapes_rec(layer).each())
        lines.append(f"  {name}: {shapes} shapes, {len(list(cell.called_cells()))} cells below")
        if shapes == 0:
            problems.append(f"{name} holds no shapes")

for problem in problems[:40]:
    lines.append(f"  {problem}")
lines.append(f"{'FAIL' if problems else 'PASS'} merged GDS: {top}")
with open(report, "w") as output:
    output.write("\n".join(lines) + "\n")
print("\n".join(lines))
if problems:
    raise SystemExit(1)
