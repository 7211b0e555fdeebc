#!/usr/bin/env python3
"""Takes the wiring of the fix's nets from the scratch routing into the edited DEF.

Every net of the edited DEF keeps its entry, except the fix's nets, whose
entries (connections and wiring) come from the scratch DEF. The script stops
when a fix net is missing from either file, when the scratch routed any other
net, or when a fix net's connections differ between the two.
"""
import argparse
import re
import sys

ENTRY_START = re.compile(r'^\s*- (\S+)')


def read_nets(path):
    """Lines before NETS, the entries of NETS in order, and the lines after."""
    with open(path) as handle:
        lines = handle.readlines()
    start = next(i for i, line in enumerate(lines) if re.match(r'^NETS \d+ ;', line))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith('END NETS'))
    entries = []
    current = None
    for line in lines[start + 1:end]:
        match = ENTRY_START.match(line)
        if current is None:
            if not match:
                raise SystemExit(f'splice: {path}: unparsed line in NETS: {line.strip()}')
            current = [match.group(1), [line]]
        else:
            current[1].append(line)
        if line.rstrip().endswith(';'):
            entries.append((current[0], ''.join(current[1])))
            current = None
    if current is not None:
        raise SystemExit(f'splice: {path}: NETS ends inside the entry of {current[0]}')
    return lines[:start], entries, lines[end:]


def connections(entry):
    head = entry.split('+', 1)[0]
    return sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head))


def has_wiring(entry):
    return re.search(r'\+\s*(ROUTED|FIXED|COVER)\b', entry) is not None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--edited', required=True)
    parser.add_argument('--scratch', required=True)
    parser.add_argument('--nets', required=True, help='the fix nets, one a line')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        fix = {line.strip() for line in handle if line.strip()}

    def plain(name):
        return name.replace('\\', '')

    head, edited, tail = read_nets(args.edited)
    _, scratch, _ = read_nets(args.scratch)
    routed = {plain(name): entry for name, entry in scratch}
    faults = []
    for name, entry in scratch:
        if plain(name) not in fix and has_wiring(entry):
            faults.append(f'the scratch routing wired {name}, which is no net of the fix')
    missing = fix - set(routed)
    if missing:
        faults.append(f'fix nets missing from the scratch DEF: {sorted(missing)}')
    names = {plain(name) for name, _ in edited}
    if fix - names:
        faults.append(f'fix nets missing from the edited DEF: {sorted(fix - names)}')

    out_entries = []
    replaced = 0
    for name, entry in edited:
        key = plain(name)
        if key in fix and key in routed:
            new = routed[key]
            if connections(new) != connections(entry):
                faults.append(f'{name} connects otherwise in the scratch DEF')
            if not has_wiring(new):
                faults.append(f'{name} has no wiring in the scratch DEF')
            out_entries.append(new)
            replaced += 1
        else:
            out_entries.append(entry)
    if faults:
        for fault in faults:
            print(f'SPLICE FAIL {fault}')
        sys.exit(1)

    head = head + [f'NETS {len(out_entries)} ;\n']
    with open(args.out, 'w') as handle:
        handle.writelines(head)
        handle.writelines(out_entries)
        handle.writelines(tail)
    print(f'SPLICE {replaced} nets of the fix take their new wiring, {len(out_entries) - replaced} keep theirs')


if __name__ == '__main__':
    main()
