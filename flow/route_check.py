#!/usr/bin/env python3
import argparse
import fnmatch
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--figures", required=True, help="route.tsv of the detailed route stage")
parser.add_argument("--pending", required=True, help="signoff/pending")
parser.add_argument("--design", required=True)
args = parser.parse_args()


def fail(message):
    print(f"route check: FAIL {message}")
    sys.exit(1)


try:
    with open(args.figures) as table:
        rows = [line.rstrip("\n").split("\t") for line in table if line.strip()]
except OSError as error:
    fail(f"cannot read {args.figures}: {error.strerror}")
if not rows or rows[0] != ["figure", "value"]:
    fail(f"{args.figures}: header is not figure value")
figures = {}
for row in rows[1:]:
    if len(row) != 2:
        fail(f"{args.figures}: unparsed line {row}")
    try:
        figures[row[0]] = float(row[1])
    except ValueError:
        fail(f"{args.figures}: {row[0]} is not a number")

# Keys are NAME:CHECK or NAME:CHECK:ITEM, with * allowed in NAME and ITEM.
try:
    with open(args.pending) as pending:
        keys = [line.split()[0] for line in pending if line.strip() and not line.startswith("#")]
except FileNotFoundError:
    keys = []


def listed(check, item):
    for key in keys:
        parts = key.split(":")
        if len(parts) == 2 and fnmatch.fnmatchcase(f"{args.design}:{check}", key):
            return key
        if len(parts) == 3 and fnmatch.fnmatchcase(f"{args.design}:{check}:{item}", key):
            return key
    return None


failures = []
for name in ["unrouted_nets", "router_violations", "antenna_violations"]:
    if name not in figures:
        failures.append(f"no figure {name}")
    elif figures[name] > 0:
        failures.append(f"{name} {figures[name]:.0f}")

# slack figures are named CHECK_slack_MODE_CORNER
slacks = {name: value for name, value in figures.items() if "_slack_" in name}
if not slacks:
    failures.append("no slack figures")
for name, value in sorted(slacks.items()):
    check, scene = name.split("_slack_")
    item = "/".join([check, *scene.split("_", 1)])
    if value >= 0:
        print(f"route check: {item} slack {value:+.2f} ps")
        continue
    key = listed("slack", item)
    if key:
        print(f"route check: {item} slack {value:+.2f} ps, pending as {key}")
    else:
        failures.append(f"{item} slack {value:+.2f} ps, not in {args.pending}")

if failures:
    for failure in failures:
        print(f"route check: FAIL {failure}")
    sys.exit(1)
print(f"route check: PASS {figures['router_violations']:.0f} router violations, "
      f"{figures['unrouted_nets']:.0f} unrouted nets")
