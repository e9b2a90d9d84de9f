#!/usr/bin/env python3
"""Join the slack sessions of flow/offset_slacks.tcl into one table with the side each group could give."""
import argparse
import csv
import sys

SHORT_PS = 20
SPARE_PS = 50

parser = argparse.ArgumentParser()
parser.add_argument("--sessions", nargs="+", required=True, metavar="CORNER_MODE=FILE")
parser.add_argument("--out", required=True)
args = parser.parse_args()

columns = ["clock_arrival_ps", "input_setup_ps", "input_hold_ps", "output_setup_ps", "output_hold_ps", "loop_setup_ps",
           "loop_hold_ps", "gating_setup_ps", "gating_hold_ps"]
sessions = {}
for item in args.sessions:
    name, path = item.split("=", 1)
    with open(path, newline="") as table:
        rows = list(csv.reader(table, delimiter="\t"))
    if not rows or rows[0] != ["group", "kind", "clock_pin", "sinks"] + columns:
        sys.exit(f"offset slacks: {path} has no header of the slack script")
    if len(rows) < 2:
        sys.exit(f"offset slacks: {path} has no group")
    sessions[name] = {row[0]: row for row in rows[1:]}
for name in ("SS_func", "FF_func", "FF_shift"):
    if name not in sessions:
        sys.exit(f"offset slacks: session {name} is missing")


def value(session, group, column):
    row = sessions[session].get(group)
    if row is None:
        sys.exit(f"offset slacks: {group} is missing from session {session}")
    text = row[4 + columns.index(column)]

    # a side searched without a crossing path is at least the last slack seen
    return None if text == "none" else float(text.lstrip(">"))


def least(*values):
    known = [entry for entry in values if entry is not None]
    return min(known) if known else None


def text(entry):
    return "none" if entry is None else f"{entry:.1f}"


heading = ["group", "kind", "clock_pin", "sinks", "arrival_SS", "in_setup_SS", "out_setup_SS", "in_hold_FF", "out_hold_FF",
           "in_hold_FF_shift", "out_hold_FF_shift", "loop_setup_SS", "loop_hold_FF", "gating_setup_SS", "gating_hold_FF",
           "late_room", "early_room", "side"]
out_rows = []
for group, row in sessions["SS_func"].items():
    in_setup = value("SS_func", group, "input_setup_ps")
    out_setup = value("SS_func", group, "output_setup_ps")
    in_hold = value("FF_func", group, "input_hold_ps")
    out_hold = value("FF_func", group, "output_hold_ps")
    in_shift = value("FF_shift", group, "input_hold_ps")
    out_shift = value("FF_shift", group, "output_hold_ps")
    loop_setup = value("SS_func", group, "loop_setup_ps")
    loop_hold = value("FF_func", group, "loop_hold_ps")
    gating_setup = value("SS_func", group, "gating_setup_ps")
    gating_hold = value("FF_func", group, "gating_hold_ps")

    # a late clock gives input setup and output hold, and takes the rest
    late_room = least(out_setup, in_hold, in_shift)
    early_room = least(in_setup, out_hold, out_shift)
    wants_late = any(entry is not None and entry < SHORT_PS for entry in (in_setup, out_hold))
    wants_early = any(entry is not None and entry < SHORT_PS for entry in (out_setup, in_hold))
    if wants_late and wants_early:
        side = "short on both sides"
    elif wants_late:
        side = "late" if late_room is not None and late_room > SPARE_PS else "late, no room"
    elif wants_early:
        side = "early" if early_room is not None and early_room > SPARE_PS else "early, no room"
    else:
        side = "-"
    out_rows.append([group, row[1], row[2], row[3], row[4], text(in_setup), text(out_setup), text(in_hold), text(out_hold),
                     text(in_shift), text(out_shift), text(loop_setup), text(loop_hold), text(gating_setup), text(gating_hold), text(late_room), text(early_room), side])

with open(args.out, "w", newline="") as table:
    writer = csv.writer(table, delimiter="\t", lineterminator="\n")
    writer.writerow(heading)
    writer.writerows(sorted(out_rows, key=lambda entry: entry[0]))
counts = {}
for entry in out_rows:
    counts[entry[-1]] = counts.get(entry[-1], 0) + 1
print(f"offset slacks: {len(out_rows)} groups, " + ", ".join(f"{count} {side}" for side, count in sorted(counts.items()))
      + f" (short under {SHORT_PS} ps, room over {SPARE_PS} ps); {args.out}")
