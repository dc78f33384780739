#!/usr/bin/env python3
"""Carry the routed changed nets of the ECO's routing session into the edited DEF."""
import re
import sys


def net_entries(path):
    """Entries of the NETS section by net name, and the text around them."""
    text = open(path).read()
    start = re.search(r'^NETS \d+ ;\n', text, re.M)
    end = re.search(r'^END NETS\n', text, re.M)
    if not start or not end:
        sys.exit(f'splice: {path} has no NETS section')
    body = text[start.end():end.start()]
    entries = {}
    order = []
    for block in re.findall(r'^\s*- .*?;\s*$\n?', body, re.M | re.S):
        name = block.split()[1]
        entries[name] = block
        order.append(name)
    if sum(len(block) for block in entries.values()) != len(body):
        sys.exit(f'splice: {path}: NETS section not read whole')
    return text[:start.end()], order, entries, text[end.start():]


def segments(block):
    """Routing statements of a net entry, one per path."""
    routing = block.split('+ ROUTED', 1)
    if len(routing) < 2:
        return set()
    paths = re.split(r'\s+NEW\s+', routing[1].rsplit(';', 1)[0])
    return {' '.join(path.split()) for path in paths if path.strip()}


def shapes(paths):
    """Wire segments as (layer, axis, fixed coordinate, low, high), and vias
    and patches as they stand, from a net's paths."""
    wires = []
    others = set()
    for path in paths:
        tokens = re.findall(r'\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)|RECT\s*\(([^)]*)\)|(\S+)', path)
        layer = None
        point = None
        for x, y, rect, word in tokens:
            if word:
                if layer is None:
                    layer = word
                elif point is not None:
                    others.add(('via', word, point))
                continue
            if rect:
                others.add(('rect', layer, point, ' '.join(rect.split())))
                continue
            new = (point[0] if x == '*' else int(x), point[1] if y == '*' else int(y)) if point else (int(x), int(y))
            if point is not None and new != point:
                if new[0] == point[0]:
                    wires.append((layer, 'x', new[0], min(point[1], new[1]), max(point[1], new[1])))
                else:
                    wires.append((layer, 'y', new[1], min(point[0], new[0]), max(point[0], new[0])))
            point = new
    return wires, others


def kept(old_paths, new_paths):
    """Old wires, vias and patches that the new wiring no longer covers."""
    old_wires, old_others = shapes(old_paths)
    new_wires, new_others = shapes(new_paths)
    lost = len(old_others - new_others)
    for layer, axis, fixed, low, high in old_wires:
        spans = sorted((a, b) for l, x, f, a, b in new_wires if (l, x, f) == (layer, axis, fixed))
        reach = low
        for a, b in spans:
            if a <= reach:
                reach = max(reach, b)
        if reach < high:
            lost += 1
    return lost, len(old_wires) + len(old_others)


def main():
    edit_def, route_def, touched_file, changes_file, out = sys.argv[1:6]
    head, order, edit_entries, tail = net_entries(edit_def)
    _, _, routed, _ = net_entries(route_def)
    touched = [line.strip() for line in open(touched_file) if line.strip()]
    changes = {}
    for line in open(changes_file).read().splitlines()[1:]:
        name, change = line.split(',')[:2]
        changes[name.replace('\\', '')] = change

    # The routing session lists every net, the held ones without wiring
    def_names = {name.replace('\\', ''): name for name in routed}
    touched_plain = {name.replace('\\', '') for name in touched}
    wired = {name for name in def_names if segments(routed[def_names[name]])}
    if not wired <= touched_plain:
        sys.exit(f'splice: nets outside the change have wiring: {sorted(wired - touched_plain)[:5]}')
    def_names = {name: def_names[name] for name in touched_plain}

    report = []
    for name in order:
        plain = name.replace('\\', '')
        if plain not in def_names:
            continue
        new = routed[def_names[plain]]
        pins = len(re.findall(r'\(\s*\S+\s+\S+\s*\)', new.split('+', 1)[0]))
        if pins > 1 and not segments(new):
            sys.exit(f'splice: {plain} was not routed')
        kept_note = ''
        if changes.get(plain) == 'extended':
            lost, total = kept(segments(edit_entries[name]), segments(new))
            kept_note = 'wire kept' if not lost else f'{lost} of {total} old shapes moved'
        report.append(f'{plain},{changes.get(plain, "?")},{len(segments(new))},{kept_note}')
        edit_entries[name] = new

    with open(out, 'w') as handle:
        handle.write(head)
        for name in order:
            handle.write(edit_entries[name])
        handle.write(tail)
    print('net,change,paths,old_wire')
    print('\n'.join(report))


if __name__ == '__main__':
    main()
