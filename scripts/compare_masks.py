# Mask comparison of two merged GDS files of one top: which layers changed, and where
#
# klayout -b -r compare_masks.py -rd old=GDS -rd new=GDS -rd layers=LYP
#   -rd allowed="NAME ..." -rd report=FILE [-rd threads=N]

import collections
import hashlib
import os
import time
import traceback
import xml.etree.ElementTree as ElementTree

import pya

BACK_END = {f"Metal{n}" for n in range(1, 6)} | {f"Via{n}" for n in range(1, 5)} \
    | {"TopMetal1", "TopMetal2", "TopVia1", "TopVia2"}
NAME_PROPERTY = 1
TILE_UM = 200
EXAMPLES = 3

start = time.time()
threads = int(globals().get("threads", "4"))
allowed_families = set(globals().get("allowed", "").split())
lines = []
problems = []


class CheckError(Exception):
    pass


def read_layer_table(path):
    """Kit layer names by (layer, datatype), from a KLayout layer properties file."""
    names = {}
    for entry in ElementTree.parse(path).iter("properties"):
        name = (entry.findtext("name") or "").strip()
        source = (entry.findtext("source") or "").split("@")[0].strip()
        layer, _, datatype = source.partition("/")
        if name and layer.isdigit() and datatype.isdigit():
            names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise CheckError(f"{path} names no layers")
    return names


def shape_text(shape):
    if shape.is_box():
        return f"box {shape.box}"
    if shape.is_path():
        return f"path {shape.path}"
    if shape.is_text():
        return f"text {shape.text}"
    if shape.is_polygon() or shape.is_simple_polygon():
        return f"polygon {shape.polygon}"
    raise CheckError(f"a shape of an unexpected kind ({shape})")


def digest(texts):
    return hashlib.sha256("\n".join(texts).encode()).hexdigest()


def array_text(instance):
    if not instance.is_regular_array():
        return ""
    return f"{instance.a} {instance.b} {instance.na} {instance.nb}"


class Side:
    """One merged GDS, with a content digest of every cell below its top."""

    def __init__(self, path):
        if not os.path.isfile(path):
            raise CheckError(f"{path} is missing")
        self.path = path
        self.layout = pya.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise CheckError(f"{path} does not read: {error}")
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise CheckError(f"{path} has {len(tops)} top cells")
        self.top = tops[0]
        self.keys = {}
        for layer in self.layout.layer_indexes():
            info = self.layout.get_info(layer)
            self.keys[(info.layer, info.datatype)] = layer

        # Content digests, bottom up
        # A digest covers the cell's shapes and its placements of cells below,
        # which are named by their digests, so cells compare by content and
        # not by name. The merge gives the partition's via cells a suffix when
        # the top's DEF has a via of the same name (VIA_Via1_XY$1), so a via
        # new to the top would otherwise read as a change in the partition.
        self.own = {}
        self.content = {}
        for index in self.layout.each_cell_bottom_up():
            if index == self.top.cell_index():
                continue
            cell = self.layout.cell(index)
            own = {}
            for key, layer in self.keys.items():
                shapes = cell.shapes(layer)
                if not shapes.is_empty():
                    own[key] = digest(sorted(shape_text(shape) for shape in shapes.each()))
            self.own[index] = own
            children = digest(sorted(self.placement(instance)[0] for instance in cell.each_inst()))
            self.content[index] = digest([repr(sorted(own.items())), children])

    def layer(self, key):
        if key not in self.keys:
            self.keys[key] = self.layout.layer(pya.LayerInfo(*key))
        return self.keys[key]

    def placement(self, instance):
        """Content, transformation and array of one placement, and the cell placed."""
        text = f"{self.content[instance.cell_index]} {instance.cplx_trans} {array_text(instance)}"
        return text, instance.cell_index

    def split_top(self, families):
        """Wiring cells, whose placements count as the top's own shapes, and placed cells."""
        self.wiring = set()
        self.placed = {}
        for index in self.top.each_child_cell():
            cell = self.layout.cell(index)
            layers = {families[key] for key in self.own.get(index, {})}
            if cell.child_cells() == 0 and layers and layers <= BACK_END:
                self.wiring.add(index)
            else:
                self.placed[cell.name] = index

        # Placements of placed cells, by cell name
        self.placements = collections.Counter()
        self.instance_names = {}
        for instance in self.top.each_inst():
            if instance.cell_index in self.wiring:
                continue
            key = (instance.cell.name, str(instance.cplx_trans), array_text(instance))
            self.placements[key] += 1
            name = instance.property(NAME_PROPERTY)
            if name is not None:
                self.instance_names[key] = str(name)


def shapes_iterator(side, cell, key, selected):
    iterator = pya.RecursiveShapeIterator(side.layout, cell, side.layer(key))
    iterator.unselect_all_cells()
    iterator.select_cells(list(selected))
    return iterator


def measure(old, old_cell, old_selected, new, new_cell, new_selected, key):
    """XOR area, polygons, labels that differ and their bounding box, on one layer."""
    processor = pya.TilingProcessor()
    processor.dbu = old.layout.dbu
    processor.input("old", shapes_iterator(old, old_cell, key, old_selected))
    processor.input("new", shapes_iterator(new, new_cell, key, new_selected))
    difference = pya.Region()
    processor.output("difference", difference)
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = threads
    processor.queue("_output(difference, old ^ new)")
    processor.execute("mask comparison")
    difference.merge()

    labels = []
    for side, cell, selected in ((old, old_cell, old_selected), (new, new_cell, new_selected)):
        found = collections.Counter()
        iterator = shapes_iterator(side, cell, key, selected)
        iterator.shape_flags = pya.Shapes.STexts
        while not iterator.at_end():
            text = iterator.shape().text.transformed(iterator.trans())
            found[(text.string, text.x, text.y)] += 1
            iterator.next()
        labels.append(found)
    changed_labels = (labels[0] - labels[1]) + (labels[1] - labels[0])

    box = difference.bbox()
    for _, x, y in changed_labels:
        box += pya.Point(x, y)
    dbu = old.layout.dbu
    return {
        "area": difference.area() * dbu * dbu,
        "polygons": difference.count(),
        "labels": sum(changed_labels.values()),
        "box": None if box.empty() else box.to_dtype(dbu),
    }


def place_of(placement):
    return placement.split(" ", 1)[1]


def changed(figures):
    return figures["polygons"] > 0 or figures["labels"] > 0


def box_text(box):
    if box is None:
        return "-"
    return f"({box.left:.3f} {box.bottom:.3f}; {box.right:.3f} {box.top:.3f})"


def figures_text(figures):
    return (f"{figures['area']:12.3f} {figures['polygons']:9d} {figures['labels']:7d}  "
            f"{box_text(figures['box']):<40}")


def compare_cells(old, old_index, new, new_index, path, cell_changes, placement_changes, depth=0):
    """Where two cells of different content differ: own shapes per layer, then placements."""
    old_cell = old.layout.cell(old_index)
    new_cell = new.layout.cell(new_index)
    old_own = old.own[old_index]
    new_own = new.own[new_index]
    for key in sorted(set(old_own) | set(new_own)):
        if old_own.get(key) != new_own.get(key):
            figures = measure(old, old_cell, [old_index], new, new_cell, [new_index], key)
            cell_changes.append((path, key, figures))

    old_placements = collections.Counter()
    new_placements = collections.Counter()
    cells_placed = {}
    for side, cell, placements in ((old, old_cell, old_placements), (new, new_cell, new_placements)):
        for instance in cell.each_inst():
            text, index = side.placement(instance)
            placements[text] += 1
            cells_placed[(id(side), text)] = index
    removed = old_placements - new_placements
    added = new_placements - old_placements
    if not removed and not added:
        return

    # A placement kept in place with other content is followed down once.
    where_added = {place_of(text): text for text in added}
    followed = set()
    for text in removed:
        if place_of(text) not in where_added or depth > 8:
            continue
        old_child = cells_placed[(id(old), text)]
        new_child = cells_placed[(id(new), where_added[place_of(text)])]
        if (old_child, new_child) in followed:
            continue
        followed.add((old_child, new_child))
        child_path = f"{path}/{old.layout.cell(old_child).name}"
        compare_cells(old, old_child, new, new_child, child_path, cell_changes, placement_changes, depth + 1)

    removed_places = {place_of(text) for text in removed}
    gone = [text for text in removed if place_of(text) not in where_added]
    new_places = [text for text in added if place_of(text) not in removed_places]
    if gone or new_places:
        examples = [f"{old.layout.cell(cells_placed[(id(old), text)]).name} at {place_of(text).strip()}"
                    for text in gone[:EXAMPLES]]
        placement_changes.append(f"{path}: placements removed {sum(removed[text] for text in gone)}, added "
                                 f"{sum(added[text] for text in new_places)} ({'; '.join(examples) or 'none removed'})")


def main():
    for name in ("old", "new", "layers", "report"):
        if name not in globals():
            raise CheckError(f"no -rd {name}=")
    if not allowed_families:
        raise CheckError("no -rd allowed= list of layers")

    table = read_layer_table(layers)
    families = {key: name.split(".")[0] for key, name in table.items()}
    lines.append(f"masks: old {old}")
    lines.append(f"masks: new {new}")
    lines.append(f"masks: layer names from {layers}")
    lines.append(f"masks: allowed to change: {' '.join(sorted(allowed_families))}, every datatype")
    unknown = allowed_families - set(families.values())
    if unknown:
        raise CheckError(f"the layer table has no layer {' '.join(sorted(unknown))}")

    old_side = Side(old)
    new_side = Side(new)
    if old_side.layout.dbu != new_side.layout.dbu:
        raise CheckError(f"database units {old_side.layout.dbu} and {new_side.layout.dbu}")
    if old_side.top.name != new_side.top.name:
        raise CheckError(f"top cells {old_side.top.name} and {new_side.top.name}")
    top_name = old_side.top.name

    # Layer names
    keys = sorted(set(old_side.keys) | set(new_side.keys))
    for key in keys:
        if key not in table:
            problems.append(f"layer {key[0]}/{key[1]} is not in the kit's layer table")
            families[key] = f"{key[0]}/{key[1]}"
    old_side.split_top(families)
    new_side.split_top(families)
    lines.append(f"masks: top cell {top_name}, {old_side.layout.cells()} cells in old, "
                 f"{new_side.layout.cells()} in new, {len(keys)} layers")

    # Placed cells: standard cells, macros and the partition
    cell_changes = []
    placement_changes = []
    old_names = set(old_side.placed)
    new_names = set(new_side.placed)
    for name in sorted(old_names - new_names):
        problems.append(f"cell {name} is no longer placed in {top_name}")
    for name in sorted(new_names - old_names):
        problems.append(f"cell {name} is newly placed in {top_name}")
    common = sorted(old_names & new_names)
    for name in common:
        old_index = old_side.placed[name]
        new_index = new_side.placed[name]
        if old_side.content[old_index] != new_side.content[new_index]:
            first = len(cell_changes)
            compare_cells(old_side, old_index, new_side, new_index, name, cell_changes, placement_changes)
            layers_changed = sorted({table.get(key, f"{key[0]}/{key[1]}") for _, key, _ in cell_changes[first:]})
            problems.append(f"the content of cell {name} changed ({' '.join(layers_changed) or 'placements'})")

    # Placements in the top
    removed = old_side.placements - new_side.placements
    added = new_side.placements - old_side.placements
    if removed or added:
        examples = []
        for key in list(removed)[:EXAMPLES]:
            instance = old_side.instance_names.get(key, "")
            now = [other for other in added if instance and new_side.instance_names.get(other) == instance]
            target = f", now {now[0][0]} at {now[0][1]}" if now else ""
            examples.append(f"{key[0]} {instance} at {key[1]}{target}")
        problems.append(f"placements in {top_name} removed {sum(removed.values())}, added {sum(added.values())} "
                        f"({'; '.join(examples) or 'none removed'})")

    # The top's own shapes and via cells, layer by layer
    old_selected = {old_side.top.cell_index()} | old_side.wiring
    new_selected = {new_side.top.cell_index()} | new_side.wiring
    layer_lines = []
    changed_layers = []
    for key in keys:
        name = table.get(key, f"{key[0]}/{key[1]}")
        family = families[key]
        uses = [side for side, selected in ((old_side, old_selected), (new_side, new_selected))
                if any(not side.layout.cell(index).shapes(side.layer(key)).is_empty() for index in selected)]
        figures = {"area": 0.0, "polygons": 0, "labels": 0, "box": None}
        if uses:
            figures = measure(old_side, old_side.top, old_selected, new_side, new_side.top, new_selected, key)
        cells = sorted({path for path, cell_key, _ in cell_changes if cell_key == key})
        where = (["top"] if changed(figures) else []) + cells
        if not where:
            verdict = "same"
        elif family in allowed_families and not cells:
            verdict = "changed"
            changed_layers.append(name)
        else:
            verdict = "changed, not allowed"
            changed_layers.append(name)
            if changed(figures):
                problems.append(f"{name if key in table else 'unnamed layer ' + name} changed in {top_name}")
        layer_lines.append(f"{name:<20} {key[0]:>3}/{key[1]:<3} {figures_text(figures)}  "
                           f"{','.join(where) or '-':<12} {verdict}")

    lines.append(f"{'layer':<20} {'gds':>7} {'xor um2':>12} {'polygons':>9} {'labels':>7}  "
                 f"{'bbox um':<40} {'where':<12} verdict")
    lines.extend(layer_lines)
    for path, key, figures in cell_changes:
        lines.append(f"cell {path}: {table.get(key, key)} {figures_text(figures)} (cell coordinates)")
    lines.extend(f"cell {text}" for text in placement_changes)
    lines.append(f"cells: {len(common)} placed in both tops, "
                 f"{sum(1 for name in common if old_side.content[old_side.placed[name]] == new_side.content[new_side.placed[name]])} "
                 f"with the same content")
    lines.append(f"placements: {sum(old_side.placements.values())} in old, {sum(new_side.placements.values())} in new, "
                 f"{sum(removed.values())} removed, {sum(added.values())} added")
    lines.append(f"wiring: {len(old_side.wiring)} via cells in old, {len(new_side.wiring)} in new, XORed with the top's own shapes")
    lines.append(f"changed: {' '.join(changed_layers) or 'none'}")


try:
    main()
except CheckError as error:
    problems.append(str(error))
except Exception as error:
    traceback.print_exc()
    problems.append(f"internal error: {type(error).__name__}: {error}")

lines.append(f"run time: {time.time() - start:.0f} s, {threads} threads")
for problem in problems:
    lines.append(f"problem: {problem}")
if problems:
    more = f" (and {len(problems) - 1} more)" if len(problems) > 1 else ""
    lines.append(f"FAIL masks: {problems[0]}{more}")
else:
    lines.append("PASS masks")

report_path = globals().get("report")
if report_path:
    with open(report_path + ".next", "w") as output:
        output.write("\n".join(lines) + "\n")
    os.replace(report_path + ".next", report_path)
print("\n".join(lines))
if problems:
    raise SystemExit(1)
