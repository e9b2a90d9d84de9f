#!/usr/bin/env python3
"""ECO 3's registers named after their spare flip-flops, or back with --reverse.

Sign-off and the equivalence search pair registers by name."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--spares", required=True, help="list of used spares: instance, pin, net, signal")
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--reverse", action="store_true")
args = parser.parse_args()

names = {}
with open(args.spares) as table:
    next(table)
    for line in table:
        instance, pin, _net, signal = (line.rstrip("\n").split("\t") + [""])[:4]
        match = re.match(r"(\S+) \(register\)$", signal)
        if instance.startswith("spare_") and pin == "QN" and match:
            names[match.group(1)] = instance
if not names:
    sys.exit("name_registers: no register in the list of used spares")

text = sys.stdin.read() if args.netlist == "-" else open(args.netlist).read()
for register, spare in sorted(names.items()):
    if args.reverse:
        pattern = re.compile(r"(?<=\s)" + re.escape(spare) + r"(?=\s+\()")
        replacement = "\\" + register + "$_DFF_P_ "
    else:
        pattern = re.compile(r"\\" + re.escape(register) + r"\$\w+ ")
        replacement = spare + " "
    found = pattern.findall(text)
    if len(found) != 1:
        sys.exit(f"name_registers: {len(found)} instances of {spare if args.reverse else register} in {args.netlist}, not one")
    if re.search(re.escape(register + "$") if args.reverse else r"\b" + re.escape(spare) + r"\b", text):
        sys.exit(f"name_registers: the new name of {spare if args.reverse else register} is already in {args.netlist}")
    text = pattern.sub(lambda _match: replacement, text)
    print(f"name_registers: {spare if args.reverse else register} -> {register if args.reverse else spare}", file=sys.stderr)
if args.out == "-":
    sys.stdout.write(text)
else:
    open(args.out, "w").write(text)
