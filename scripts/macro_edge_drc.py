"""DRC of the places where blocks meet, with the kit's own decks

Sign-off's DRC takes the kit's SRAMs and the partition as black boxes, so it
cannot see two blocks' drawn shapes break a rule between them. This check
takes out of a level's GDS each group of blocks that stand within REACH of
one another, whole and as placed, into a layout of their own, and runs the
kit's DRC runner on it with its main deck (ihp-sg13g2.drc) and its extra
rules (sg13g2_maximal.drc). The wires and supply straps over and between
the blocks are left out, since sign-off checks them against the blocks'
metal, and a cut through them would break rules that the layout keeps.
Density is left out too: it is judged over the whole die.

Some of the kit's SRAMs break rules on their own (RM_IHPSG13_1P_256x16
has Metal1 pins off the grid). So each block's cell is also run alone, at
R0, once for a baseline folder, and a marker inside a block's cells that
the cell alone shows at the same place, by the same rule, is listed as the
kit's own and does not fail the check. Every other marker fails it, and so
does a run that ends without a report of both decks. Without the wires,
two blocks' wells are different nets, so NW.b1 (1.8 um) stands for NW.b.

  python scripts/macro_edge_drc.py --gds GDS --out DIR [--cells REGEXP]
      [--reach UM] [--mp N] [--jobs N] [--threads N] [--timeout S] [--baseline DIR]
"""

import argparse
import concurrent.futures
import fcntl
import json
import os
import re
import shutil
import subprocess
import sys
import xml.etree.ElementTree as ET

import klayout.db as kdb

RUNNER = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"),
                      "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py")


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", default=r"^(RM_IHPSG13_.*|sre_strip)$",
                        help="block cells, by name")
    parser.add_argument("--reach", type=float, default=20.0,
                        help="blocks closer than this (um) are cut out together")
    parser.add_argument("--mp", type=int, default=2, help="the runner's --mp for each cut")
    parser.add_argument("--jobs", type=int, default=4, help="cuts run side by side")
    parser.add_argument("--threads", type=int, default=2,
                        help="threads of each KLayout run (the runner's --density_thr, which sets them all)")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each run of the decks")
    parser.add_argument("--baseline", help="folder of the runs on each block's cell alone (default: OUT/kit)")
    return parser.parse_args()


def gap(a, b):
    """Space between two boxes: the larger of the gaps across x and y (negative on overlap)."""
    dx = max(b.left - a.right, a.left - b.right)
    dy = max(b.bottom - a.top, a.bottom - b.top)
    return max(dx, dy)


def groups_of(boxes, reach):
    """Blocks joined by chains of neighbours closer than reach."""
    parent = list(range(len(boxes)))

    def find(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    for i in range(len(boxes)):
        for j in range(i + 1, len(boxes)):
            if gap(boxes[i][1], boxes[j][1]) < reach:
                parent[find(i)] = find(j)
    groups = {}
    for i in range(len(boxes)):
        groups.setdefault(find(i), []).append(boxes[i])
    return [members for members in groups.values() if len(members) > 1]


def make_cut(index, members, layout, args):
    """The group's blocks, as placed, in a GDS of their own, and their bounding box."""
    folder = os.path.join(args.out, f"cut{index}")
    os.makedirs(folder, exist_ok=True)
    window = kdb.DBox()
    for _, box, _ in members:
        window += box
    name = f"CUT{index}"
    cut = kdb.Layout()
    cut.dbu = layout.dbu
    top = cut.create_cell(name)
    # Each block gets a copy of its cell tree of its own. Where two blocks
    # share one tree in two orientations (an SRAM pair back to back), the
    # runner's hierarchical mode marked M2.c1 inside the row decoder of the
    # mirrored one, which neither orientation shows alone.
    for number, (_, _, inst) in enumerate(members):
        copy = cut.create_cell(f"{inst.cell.name}_{number}")
        copy.copy_tree(inst.cell)
        array = inst.cell_inst.dup()
        array.cell_index = copy.cell_index()
        top.insert(array)
    gds = os.path.join(folder, f"{name}.gds")
    cut.write(gds)
    return folder, name, gds, window


def run_deck(folder, gds, name, args):
    """Both decks on one GDS: the markers of the merged report, and what went wrong."""
    log = os.path.join(folder, "drc.log")
    command = [sys.executable, RUNNER, f"--path={gds}", f"--topcell={name}",
               f"--run_dir={folder}", f"--mp={args.mp}", f"--density_thr={args.threads}", "--no_density"]
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    text = open(log, errors="replace").read()
    problems = []
    # The runner prints this line for the main deck's tables and for the extra rules.
    if "Number of DRC errors for maximum rule set" not in text:
        problems.append(f"no result of the extra rules (sg13g2_maximal.drc) in {log}")
    if not re.search(r"KLayout DRC run for tables .* completed", text):
        problems.append(f"no result of the main deck (ihp-sg13g2.drc) in {log}")
    reports = [f for f in os.listdir(folder) if f.endswith("_full.lyrdb")]
    markers = []
    if len(reports) != 1:
        problems.append(f"{len(reports)} merged reports in {folder}, one expected")
    else:
        try:
            root = ET.parse(os.path.join(folder, reports[0])).getroot()
        except ET.ParseError as error:
            problems.append(f"report unreadable: {error}")
            root = None
        if root is not None:
            for item in root.iter("item"):
                category = (item.findtext("category") or "?").strip("'")
                # A marker inside a block's own cells is placed in that cell's coordinates.
                cell = (item.findtext("cell") or "?").strip("'")
                value = item.find("values/value")
                where = value.text if value is not None and value.text else ""
                numbers = [float(n) for n in re.findall(r"-?\d+\.?\d*", where)[:2]]
                if len(numbers) != 2:
                    problems.append(f"a {category} marker without a place: {where!r}")
                    continue
                markers.append((category, cell, tuple(numbers)))
    # The runner exits 1 when it finds markers; any other status is a failed run.
    if status not in (0, 1):
        problems.append(f"runner status {status}")
    if status == 1 and not markers:
        problems.append("runner reported violations, but the report holds none")
    if status == 0 and markers:
        problems.append("runner passed, but the report holds markers")
    return markers, problems


def marker_key(category, cell, place):
    """A marker inside a block's cells, as the same block alone would place it.

    Each block's copy is named after its cell with _N appended, the copier
    appends $N to the cells of a second copy, and the runner's hierarchical
    mode appends :VARIANT; none of these belongs to the kit's cell.
    """
    cell = re.sub(r"(\$\d+)?(:.*)?$", "", cell)
    cell = re.sub(r"_\d+$", "", cell)
    return (category, cell, round(place[0], 3), round(place[1], 3))


def kit_markers(cell, args):
    """Markers of a block's cell alone, at R0, from a run kept under the baseline folder.

    A lock file keeps two checks that run side by side from running the same
    cell at once."""
    os.makedirs(args.baseline, exist_ok=True)
    with open(os.path.join(args.baseline, f"{cell.name}.lock"), "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        return kit_markers_locked(cell, args)


def kit_markers_locked(cell, args):
    folder = os.path.join(args.baseline, cell.name)
    record = os.path.join(folder, "markers.json")
    box = cell.dbbox()
    layout = cell.layout()
    shapes = sum(layout.cell(index).shapes(layer).size()
                 for index in [cell.cell_index()] + list(cell.called_cells()) for layer in layout.layer_indexes())
    fingerprint = [cell.name, [box.left, box.bottom, box.right, box.top], len(cell.called_cells()), shapes]
    if os.path.isfile(record):
        kept = json.load(open(record))
        if kept.get("fingerprint") == fingerprint and not kept.get("problems"):
            return {tuple(key) for key in kept["keys"]}, []
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    lone = kdb.Layout()
    lone.dbu = cell.layout().dbu
    top = lone.create_cell("LONE")
    copy = lone.create_cell(f"{cell.name}_0")
    copy.copy_tree(cell)
    top.insert(kdb.DCellInstArray(copy.cell_index(), kdb.DTrans()))
    gds = os.path.join(folder, "LONE.gds")
    lone.write(gds)
    markers, problems = run_deck(folder, gds, "LONE", args)
    keys = sorted({marker_key(*marker) for marker in markers if marker[1] != "LONE"})
    top_markers = [marker for marker in markers if marker[1] == "LONE"]
    if top_markers:
        problems.append(f"{len(top_markers)} markers of {cell.name} alone lie in no cell of its own")
    json.dump({"fingerprint": fingerprint, "keys": keys, "problems": problems}, open(record, "w"), indent=0)
    return set(keys), [f"{cell.name} alone: {problem}" for problem in problems]


def run_cut(index, members, folder, name, gds, window, kit, args):
    """Both decks on one cut. Markers that the blocks' cells show alone are the kit's own."""
    markers, problems = run_deck(folder, gds, name, args)
    faults = []
    own = []
    for marker in markers:
        if marker[1] != name and marker_key(*marker) in kit:
            own.append(marker)
        else:
            faults.append(marker)
    return index, members, window, faults, own, problems


def main():
    args = parse_args()
    if not os.path.isfile(RUNNER):
        sys.exit(f"macro_edge_drc: the kit's DRC runner is missing: {RUNNER}")
    os.makedirs(args.out, exist_ok=True)
    args.baseline = args.baseline or os.path.join(args.out, "kit")
    layout = kdb.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"macro_edge_drc: {len(tops)} top cells in {args.gds}")
    top = tops[0]
    pattern = re.compile(args.cells)
    boxes = []
    for inst in top.each_inst():
        cell_name = inst.cell.name
        if pattern.search(cell_name):
            boxes.append((f"{cell_name} at {inst.dbbox().p1}", inst.dbbox(), inst))
    if not boxes:
        sys.exit(f"macro_edge_drc: no block in {args.gds}")
    groups = groups_of(boxes, args.reach)
    print(f"macro_edge_drc: {top.name}, {len(boxes)} blocks, {len(groups)} groups closer than {args.reach} um")
    failures = 0
    cells = {}
    for members in groups:
        for _, _, inst in members:
            cells[inst.cell.name] = inst.cell
    baselines = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        # Each block's cell alone first, for the markers that are the kit's own.
        jobs = {name: pool.submit(kit_markers, cell, args) for name, cell in sorted(cells.items())}
        for name, job in jobs.items():
            baselines[name] = job.result()
        # Cuts are made one at a time in this layout, and run side by side.
        jobs = []
        for index, members in enumerate(groups):
            kit = set()
            kit_problems = []
            for _, _, inst in members:
                keys, problems = baselines[inst.cell.name]
                kit |= keys
                kit_problems += problems
            cut = make_cut(index, members, layout, args)
            jobs.append((pool.submit(run_cut, index, members, *cut, kit, args), sorted(set(kit_problems))))
        for job, kit_problems in jobs:
            index, members, window, faults, own, problems = job.result()
            problems = kit_problems + problems
            closest = min(gap(a[1], b[1]) for i, a in enumerate(members) for b in members[i + 1:])
            verdict = "FAIL" if faults or problems else "pass"
            if verdict == "FAIL":
                failures += 1
            print(f"{verdict} cut{index}: {len(members)} blocks, closest {closest:.3f} um apart, "
                  f"window {window}, {len(faults)} markers, {len(own)} more that the kit's cells show alone")
            for name, _, _ in members:
                print(f"       {name}")
            for problem in problems:
                print(f"       {problem}")
            for title, found in (("", faults), ("kit's own, ", own)):
                rules = {}
                for category, cell, place in found:
                    rules.setdefault(category, []).append((cell, place))
                for category, places in sorted(rules.items()):
                    shown = "; ".join(f"({p[0]:.3f}, {p[1]:.3f}) in {cell}" for cell, p in places[:3])
                    print(f"       {title}{category}: {len(places)} markers, at {shown}")
    print(f"MACRO EDGE DRC: {'FAIL' if failures else 'PASS'} ({len(groups)} cuts, {failures} failed) {args.gds}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
