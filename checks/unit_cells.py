#!/usr/bin/env python3
import argparse
import sys

NAME = "unit_cells"

parser = argparse.ArgumentParser()
parser.add_argument("--area", required=True, help="unit table of the area breakdown")
parser.add_argument("--unit", required=True)
parser.add_argument("--limit", type=int, required=True)
args = parser.parse_args()


def fail(message):
    print(f"{NAME}: FAIL {message}")
    sys.exit(1)


try:
    with open(args.area) as table:
        lines = [line.rstrip("\n") for line in table]
except OSError as error:
    fail(f"cannot read {args.area}: {error}")

# the unit table ends at the first empty line
if not lines or lines[0].split("\t")[:2] != ["unit", "cells"]:
    fail(f"{args.area} does not start with the unit table")
cells = None
for line in lines[1:]:
    if not line:
        break
    fields = line.split("\t")
    if len(fields) != 6:
        fail(f"unparsed line in {args.area}: {line}")
    if fields[0] == args.unit:
        if cells is not None:
            fail(f"{args.unit} stands twice in {args.area}")
        try:
            cells = int(fields[1])
        except ValueError:
            fail(f"unparsed cell count in {args.area}: {line}")
if cells is None:
    fail(f"no row for {args.unit} in {args.area}")

verdict = "PASS" if cells <= args.limit else "FAIL"
print(f"{NAME}: {verdict} {args.unit} {cells:,} synthesized cells, limit {args.limit:,}")
sys.exit(0 if verdict == "PASS" else 1)
