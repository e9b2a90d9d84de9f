#!/usr/bin/env python3
"""Offsets that the schedule's rule gives each macro and gated register group, from the slacks at the tree."""
import argparse
import csv
import math
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--slacks", required=True, help="table of make offset-slacks at the tree stage")
parser.add_argument("--short-ps", type=float, default=20)
parser.add_argument("--spare-ps", type=float, default=50)
parser.add_argument("--late-limit-ps", type=float, default=40)
parser.add_argument("--early-limit-ps", type=float, default=40)
parser.add_argument("--ff-ratio", type=float, default=0.6, help="an offset at FF over the same offset at SS")
parser.add_argument("--window-ps", type=float, default=100)
parser.add_argument("--step-ps", type=float, default=10)
parser.add_argument("--least-ps", type=float, default=20)
parser.add_argument("--hold-out", help="groups that get no offset, with the reason: group, tab, reason")
parser.add_argument("--tcl", action="store_true", help="write the offsets as entries of the offset list")
parser.add_argument("--rst", action="store_true", help="write every macro and gated group with its offset or reason")
args = parser.parse_args()

with open(args.slacks, newline="") as table:
    rows = list(csv.DictReader(table, delimiter="\t"))
if not rows or "side" not in rows[0]:
    sys.exit(f"offset plan: {args.slacks} is no table of make offset-slacks")


def number(text):
    return None if text == "none" else float(text)


def down(value):
    return math.floor(value / args.step_ps) * args.step_ps


def up(value):
    return math.ceil(value / args.step_ps) * args.step_ps


def plan(row):
    in_setup = number(row["in_setup_SS"])
    out_setup = number(row["out_setup_SS"])
    in_hold = number(row["in_hold_FF"])
    out_hold = number(row["out_hold_FF"])
    gating_setup = number(row["gating_setup_SS"])
    gating_hold = number(row["gating_hold_FF"])
    short = args.short_ps
    ratio = args.ff_ratio
    wants = []
    unserved = []

    def pair(short_name, short_slack, other_name, other_slack, side, size):
        if short_slack is None or short_slack >= short:
            return
        if other_slack is None or other_slack > args.spare_ps:
            wants.append((side, size(other_slack), short_name))
        else:
            unserved.append(f"{short_name} {short_slack:+.1f} short, {other_name} {other_slack:+.1f}")

    # setup splits the pair's slack evenly; hold at FF is brought to the margin
    pair("input setup", in_setup, "output setup", out_setup, "late",
         lambda other: down((other - in_setup) / 2) if other is not None else args.late_limit_ps)
    pair("output setup", out_setup, "input setup", in_setup, "early",
         lambda other: down((other - out_setup) / 2) if other is not None else args.early_limit_ps)
    pair("input hold", in_hold, "output hold", out_hold, "early", lambda other: up((short - in_hold) / ratio))
    pair("output hold", out_hold, "input hold", in_hold, "late", lambda other: up((short - out_hold) / ratio))

    if not wants:
        if not unserved:
            return 0, "no side under the margin"
        return 0, "; ".join(unserved) + f", under {args.spare_ps:g} to spare"
    sides = {side for side, _, _ in wants}
    if len(sides) > 1:
        return 0, "early for " + ", ".join(w[2] for w in wants if w[0] == "early") \
            + ", late for " + ", ".join(w[2] for w in wants if w[0] == "late")
    side = sides.pop()

    # what the offset takes: hold at FF on the side that it shortens, the
    # gate's enable check, and setup on the side that a hold move shortens
    def floor_of(value, scale=1.0, margin=0.0):
        return args.window_ps if value is None else down((value - margin) / scale)
    if side == "late":
        caps = [args.late_limit_ps, floor_of(in_hold, ratio), floor_of(gating_hold, ratio)]
        if "output hold" in [w[2] for w in wants]:
            caps.append(floor_of(out_setup, 1.0, short))
    else:
        caps = [args.early_limit_ps, floor_of(out_hold, ratio), floor_of(gating_setup, 1.0, short)]
        if "input hold" in [w[2] for w in wants]:
            caps.append(floor_of(in_setup, 1.0, short))
    size = min(max(w[1] for w in wants), min(caps))
    offset = size if side == "late" else -size
    reason = " and ".join(w[2] for w in wants)
    if size < args.least_ps:
        return 0, f"{reason} would take {offset:+.0f} ps, under {args.least_ps:g}"
    return offset, "balances " + reason


held_out = {}
if args.hold_out:
    with open(args.hold_out, newline="") as table:
        for line in table:
            if line.strip() and not line.startswith("#"):
                group, reason = line.rstrip("\n").split("\t")
                held_out[group] = reason
unknown = set(held_out) - {row["group"] for row in rows}
if unknown:
    sys.exit(f"offset plan: held-out groups not in {args.slacks}: {', '.join(sorted(unknown))}")


def slack(text, what):
    return f"{what} {float(text):+.0f}" if text != "none" else f"no {what}"


def name(group):
    return group.replace("\\", "")


writer = csv.writer(sys.stdout, delimiter="\t", lineterminator="\n")
if args.rst:
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - macro or gated group\n     - offset (ps)\n     - input setup, output setup at SS (ps)"
          "\n     - input hold, output hold at FF (ps)\n     - reason")
elif not args.tcl:
    writer.writerow(["group", "kind", "offset_ps", "in_setup_SS", "out_setup_SS", "in_hold_FF", "out_hold_FF", "reason"])
scheduled = 0
for row in rows:
    if row["kind"] == "register":
        continue
    offset, reason = (0, held_out[row["group"]]) if row["group"] in held_out else plan(row)
    scheduled += offset != 0
    if args.rst:
        print(f"   * - ``{name(row['group'])}``\n     - {offset:+.0f}\n     - {row['in_setup_SS']}, {row['out_setup_SS']}"
              f"\n     - {row['in_hold_FF']}, {row['out_hold_FF']}\n     - {reason}")
    elif args.tcl:
        if offset:
            sides = ", ".join([slack(row["in_setup_SS"], "input setup"), slack(row["out_setup_SS"], "output setup"),
                               slack(row["in_hold_FF"], "input hold"), slack(row["out_hold_FF"], "output hold")])
            print(f"lappend offsets {{{row['clock_pin']}}} {offset:+.0f} \\\n    \"{reason}: {sides}\"")
    else:
        writer.writerow([row["group"], row["kind"], f"{offset:+.0f}", row["in_setup_SS"], row["out_setup_SS"],
                         row["in_hold_FF"], row["out_hold_FF"], reason])
print(f"offset plan: {scheduled} of {sum(row['kind'] != 'register' for row in rows)} macros and gated groups "
      "get an offset", file=sys.stderr)
