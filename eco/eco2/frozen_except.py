#!/usr/bin/env python3
"""Writes the removed cells of ECO 2's patch into the [frozen] table of its
sign-off configuration, between the lines that mark the generated list.

    python3 eco/eco2/frozen_except.py build/ntc-eco2/patch/patch.rpt signoff/ntc-eco2.toml \
        --allowed build/ntc-eco1/fix/created.txt

Every removed cell must be one that ECO 1 added (--allowed, ECO 1's list of
its cells) and a logic cell: a tap, fill, decap or tie cell, which has no
logical load and which a sweep could take by mistake, stops the script, as
does any other cell. With --check it changes nothing and exits 1 if the
configuration's list is not the patch report's.
"""
import argparse
import re
import sys

BEGIN = '  # begin of the removed cells, written by eco/eco2/frozen_except.py from the patch report\n'
END = '  # end of the removed cells\n'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('report')
    parser.add_argument('config')
    parser.add_argument('--allowed', required=True, help='the cells that ECO 1 added, one name a line')
    parser.add_argument('--check', action='store_true')
    args = parser.parse_args()

    with open(args.allowed) as file:
        allowed = {line.strip().replace('\\', '') for line in file if line.strip()}
    if not allowed:
        sys.exit(f'frozen_except: {args.allowed} names no cell')
    removed = []
    with open(args.report) as file:
        for line in file:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'removed' and len(fields) == 3:
                name, master = fields[1], fields[2]
                if re.match(r'^(TAPCELL|FILLER|DECAP|TIE)', master):
                    sys.exit(f'frozen_except: the patch removed {name}, a {master}, which has no logic to lose')
                if name.replace('\\', '') not in allowed:
                    sys.exit(f'frozen_except: the patch removed {name} ({master}), which is not a cell of ECO 1')
                removed.append(name)
    if not removed:
        sys.exit(f'frozen_except: {args.report} lists no removed cell')
    text = open(args.config).read()
    if text.count(BEGIN) != 1 or text.count(END) != 1 or text.index(BEGIN) > text.index(END):
        sys.exit(f'frozen_except: {args.config} has not one pair of marker lines')
    lines = []
    for start in range(0, len(removed), 6):
        lines.append('  ' + ' '.join(f'"{name}",' for name in removed[start:start + 6]) + '\n')
    head, rest = text.split(BEGIN)
    _, tail = rest.split(END)
    new = head + BEGIN + ''.join(lines) + END + tail
    if args.check:
        if new != text:
            print(f'frozen_except: the removed cells in {args.config} are not those of {args.report}')
            return 1
        print(f'frozen_except: {len(removed)} removed cells, as in {args.report}')
        return 0
    with open(args.config, 'w') as file:
        file.write(new)
    print(f'frozen_except: {len(removed)} removed cells written into {args.config}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
