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
        kept = ''
        if changes.get(plain) == 'extended':
            old = segments(edit_entries[name])
            missing = old - segments(new)
            kept = 'wire kept' if not missing else f'{len(missing)} of {len(old)} old paths moved'
        report.append(f'{plain},{changes.get(plain, "?")},{len(segments(new))},{kept}')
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
