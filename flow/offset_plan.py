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
parser.add_argument("--window-ps", type=float, default=100)
parser.add_argument("--step-ps", type=float, default=10)
parser.add_argument("--least-ps", type=float, default=20)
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


def blocked(short_side, short_slack, other_side, other_slack):
    if other_slack < args.short_ps:
        first, second = sorted([(short_side, short_slack), (other_side, other_slack)], key=lambda side: side[0])
        return f"{first[0]} {first[1]:+.1f} and {second[0]} {second[1]:+.1f} both short"
    return f"{short_side} {short_slack:+.1f} short, {other_side} {other_slack:+.1f} under {args.spare_ps:g} to spare"


def plan(row):
    in_setup = number(row["in_setup_SS"])
    out_setup = number(row["out_setup_SS"])
    in_hold = number(row["in_hold_FF"])
    out_hold = number(row["out_hold_FF"])
    short = args.short_ps
    wants = []

    # setup: split the pair's slack evenly, without taking the other side's hold below zero
    if in_setup is not None and in_setup < short:
        if out_setup is None or out_setup > args.spare_ps:
            balance = (out_setup - in_setup) / 2 if out_setup is not None else args.late_limit_ps
            cap = down(in_hold) if in_hold is not None else args.late_limit_ps
            wants.append(("late", down(balance), cap, "input setup"))
        else:
            wants.append(("none", 0, 0, blocked("input setup", in_setup, "output setup", out_setup)))
    if out_setup is not None and out_setup < short:
        if in_setup is None or in_setup > args.spare_ps:
            balance = (in_setup - out_setup) / 2 if in_setup is not None else args.window_ps
            cap = down(out_hold) if out_hold is not None else args.window_ps
            wants.append(("early", down(balance), cap, "output setup"))
        else:
            wants.append(("none", 0, 0, blocked("output setup", out_setup, "input setup", in_setup)))

    # hold: bring the short side to the margin, within the other side's setup
    if in_hold is not None and in_hold < short:
        if out_hold is None or out_hold > args.spare_ps:
            cap = down(in_setup - short) if in_setup is not None else args.window_ps
            wants.append(("early", up(short - in_hold), cap, "input hold"))
        else:
            wants.append(("none", 0, 0, blocked("input hold", in_hold, "output hold", out_hold)))
    if out_hold is not None and out_hold < short:
        if in_hold is None or in_hold > args.spare_ps:
            cap = down(out_setup - short) if out_setup is not None else args.late_limit_ps
            wants.append(("late", up(short - out_hold), cap, "output hold"))
        else:
            wants.append(("none", 0, 0, blocked("output hold", out_hold, "input hold", in_hold)))

    if not wants:
        return 0, "no side under the margin"
    reasons = list(dict.fromkeys(reason for side, _, _, reason in wants if side == "none"))
    if reasons:
        return 0, "; ".join(reasons)
    sides = {side for side, _, _, _ in wants}
    if len(sides) > 1:
        return 0, "early for " + ", ".join(w[3] for w in wants if w[0] == "early") \
            + ", late for " + ", ".join(w[3] for w in wants if w[0] == "late")
    side = sides.pop()
    limit = args.late_limit_ps if side == "late" else args.early_limit_ps
    size = min(max(w[1] for w in wants), min(w[2] for w in wants), limit)
    offset = size if side == "late" else -size
    if size < args.least_ps:
        return 0, f"{' and '.join(w[3] for w in wants)} would take {offset:+.0f} ps, under {args.least_ps:g}"
    return offset, "balances " + " and ".join(w[3] for w in wants)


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
    offset, reason = plan(row)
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
