#!/usr/bin/env python3
"""Changed nets of a scratch DEF spliced into the base DEF."""
import argparse
import re
import sys
from collections import defaultdict


def read_nets(path):
    """Header lines, the NETS entries as (name, lines), and the lines after."""
    with open(path) as file:
        lines = file.readlines()
    start = next(i for i, line in enumerate(lines) if line.startswith('NETS '))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith('END NETS'))
    entries = []
    current = None
    for line in lines[start + 1:end]:
        if current is None:
            match = re.match(r'\s*- (\S+)', line)
            if not match:
                sys.exit(f'splice: unexpected line in the NETS of {path}: {line.strip()}')
            current = (match.group(1), [])
        current[1].append(line)
        if line.rstrip().endswith(';'):
            entries.append(current)
            current = None
    if current is not None:
        sys.exit(f'splice: unterminated net {current[0]} in {path}')
    return lines[:start], entries, lines[end:]


def units(header):
    for line in header:
        match = re.match(r'UNITS DISTANCE MICRONS (\d+)', line)
        if match:
            return int(match.group(1))
    sys.exit('splice: no UNITS line')


def wire_length(lines, dbu):
    """Wire length (um) and via count of one net's routing, by layer."""
    text = ' '.join(line.strip() for line in lines)
    lengths = defaultdict(float)
    vias = defaultdict(int)
    routing = re.split(r'\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\s|\bNEW\s', text)[1:]
    for part in routing:
        part = re.sub(r'\+ .*', '', part).rstrip(' ;')
        tokens = part.split()
        if not tokens:
            continue
        layer = tokens[0]
        point = None
        i = 1
        while i < len(tokens):
            if tokens[i] == 'RECT':
                i += 7
                continue
            if tokens[i] == '(':
                close = tokens.index(')', i)
                values = tokens[i + 1:close]
                x = point[0] if values[0] == '*' else int(values[0])
                y = point[1] if values[1] == '*' else int(values[1])
                if point is not None:
                    lengths[layer] += (abs(x - point[0]) + abs(y - point[1])) / dbu
                point = (x, y)
                i = close + 1
                continue
            if tokens[i] not in ('MASK', 'VIRTUAL', 'TAPER', 'TAPERRULE', 'STYLE'):
                vias[tokens[i]] += 1
            i += 1
    return lengths, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True)
    parser.add_argument('--routed', required=True)
    parser.add_argument('--nets', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    changed = [name for name in open(args.nets).read().split() if name]
    header, base, tail = read_nets(args.base)
    _, routed, _ = read_nets(args.routed)
    dbu = units(header)
    routed_by_name = dict(routed)
    base_names = {name for name, _ in base}
    missing = [name for name in changed if name not in routed_by_name]
    if missing:
        sys.exit(f'splice: changed nets not in the scratch DEF: {" ".join(missing)}')
    unrouted = [name for name in changed
                if routed_by_name[name][0].count('(') >= 2 and not any('ROUTED' in line for line in routed_by_name[name])]
    unrouted = [name for name in unrouted
                if len(re.findall(r'\( \S+ \S+ \)', ' '.join(routed_by_name[name]))) > 1]
    if unrouted:
        sys.exit(f'splice: changed nets left unrouted: {" ".join(unrouted)}')

    before = defaultdict(float)
    after = defaultdict(float)
    vias_before = defaultdict(int)
    vias_after = defaultdict(int)
    changed_set = set(changed)
    entries = []
    for name, lines in base:
        if name in changed_set:
            lengths, vias = wire_length(lines, dbu)
            for layer, value in lengths.items():
                before[layer] += value
            for via, count in vias.items():
                vias_before[via] += count
            lines = routed_by_name[name]
        entries.append(lines)
    added = [name for name in changed if name not in base_names]
    for name in added:
        entries.append(routed_by_name[name])
    for name in changed:
        lengths, vias = wire_length(routed_by_name[name], dbu)
        for layer, value in lengths.items():
            after[layer] += value
        for via, count in vias.items():
            vias_after[via] += count

    with open(args.out, 'w') as out:
        out.writelines(header)
        out.write(f'NETS {len(entries)} ;\n')
        for lines in entries:
            out.writelines(lines)
        out.writelines(tail)

    with open(args.report, 'w') as report:
        report.write('layer\tbefore_um\tafter_um\n')
        for layer in sorted(set(before) | set(after)):
            report.write(f'{layer}\t{before[layer]:.3f}\t{after[layer]:.3f}\n')
        for via in sorted(set(vias_before) | set(vias_after)):
            report.write(f'{via}\t{vias_before[via]}\t{vias_after[via]}\n')
    print(f'splice: {len(changed)} nets from the scratch DEF, {len(added)} of them new; '
          f'wire {sum(before.values()):.1f} um before, {sum(after.values()):.1f} um after')


if __name__ == '__main__':
    main()
