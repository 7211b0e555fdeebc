#!/usr/bin/env python3
"""Takes the wiring of the fix's nets from the scratch routing into the edited DEF.

Every net of the edited DEF keeps its entry, except the fix's nets. A net
routed anew takes its entry (connections and wiring) from the scratch DEF, and
a grown net keeps its own and gains the wiring of its branch. The script stops
when a fix net or branch is missing from either file, when the scratch routed
any other net, or when a net's connections differ between the two.
With --exclude-anchor LOG --branches FILE it prints instead the anchor that a
failed routing round could not reach.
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


def exclude_anchor(log, branches):
    """Prints the grown net, instance and pin of the anchor that the routing log names as shut in."""
    match = re.search(r'No access point for (\S+)/(\S+) ', open(log).read())
    if not match:
        raise SystemExit(f'splice: {log} names no pin without an access point')
    for line in open(branches):
        fields = line.split()
        if len(fields) == 4 and fields[2:] == [match.group(1), match.group(2)]:
            print(' '.join(fields[1:]))
            return
    raise SystemExit(f'splice: {match.group(1)}/{match.group(2)} is no anchor of {branches}')


def main():
    if len(sys.argv) > 1 and sys.argv[1] == '--exclude-anchor':
        exclude_anchor(sys.argv[2], sys.argv[4])
        return
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--edited', required=True)
    parser.add_argument('--scratch', required=True)
    parser.add_argument('--nets', required=True, help='the fix nets, one a line with "anew" or "grown"')
    parser.add_argument('--branches', required=True,
                        help='branch nets of the scratch routing: branch, grown net, anchor instance and pin')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    fix = set()
    grown = set()
    with open(args.nets) as handle:
        for line in handle:
            if not line.strip():
                continue
            name, kind = line.split()
            (fix if kind == 'anew' else grown).add(name)
    branch_of = {}
    with open(args.branches) as handle:
        for line in handle:
            if line.strip():
                branch, net, inst, pin = line.split()
                branch_of[net] = (branch, (inst, pin))
    if set(branch_of) != grown:
        raise SystemExit(f'splice: grown nets without a branch: {sorted(grown - set(branch_of))}, '
                         f'branches of other nets: {sorted(set(branch_of) - grown)}')

    def plain(name):
        return name.replace('\\', '')

    head, edited, tail = read_nets(args.edited)
    _, scratch, _ = read_nets(args.scratch)
    routed = {plain(name): entry for name, entry in scratch}
    faults = []
    branches = {branch for branch, _ in branch_of.values()}
    for name, entry in scratch:
        if plain(name) not in fix and plain(name) not in branches and has_wiring(entry):
            faults.append(f'the scratch routing wired {name}, which is no net of the fix')
    missing = (fix | branches) - set(routed)
    if missing:
        faults.append(f'fix nets missing from the scratch DEF: {sorted(missing)}')
    names = {plain(name) for name, _ in edited}
    if fix - names:
        faults.append(f'fix nets missing from the edited DEF: {sorted(fix - names)}')

    out_entries = []
    replaced = 0
    for name, entry in edited:
        key = plain(name)
        if key in grown:
            branch, anchor = branch_of[key]
            wiring = routed.get(branch, '')
            if not has_wiring(wiring):
                faults.append(f'the branch of {name} has no wiring in the scratch DEF')
                out_entries.append(entry)
                continue
            pins = set(connections(wiring))
            if anchor not in pins or not pins <= set(connections(entry)):
                faults.append(f'the branch of {name} connects pins that {name} does not have')
            segments = wiring.split('+ ROUTED', 1)[1].rsplit(';', 1)[0]
            segments = re.split(r'\+\s*USE\s+\w+', segments)[0].rstrip()
            body = entry.rstrip()
            if not body.endswith(';') or not has_wiring(entry):
                faults.append(f'{name} has no wiring to grow in the edited DEF')
                out_entries.append(entry)
                continue
            out_entries.append(body[:-1].rstrip() + '\n      NEW' + segments + ' ;\n')
            replaced += 1
        elif key in fix and key in routed:
            new = routed[key]
            if connections(new) != connections(entry):
                faults.append(f'{name} connects otherwise in the scratch DEF')
            if not has_wiring(new):
                faults.append(f'{name} has no wiring in the scratch DEF')
            # The scratch session's spacing rule stays behind.
            new = re.sub(r'\s*\+\s*NONDEFAULTRULE\s+eco_spacing', '', new)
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
