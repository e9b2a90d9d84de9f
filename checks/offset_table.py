#!/usr/bin/env python3
import argparse
import os

from clock_data import read_arrivals, read_offsets, unscheduled_mean
from layout import CheckError, fail

NAME = "offset_table"

parser = argparse.ArgumentParser()
parser.add_argument("--arrivals", nargs="+", required=True, metavar="CORNER=FILE")
parser.add_argument("--slow", required=True, help="corner at which the tolerance applies")
parser.add_argument("--offsets", required=True)
parser.add_argument("--tolerance-ps", type=float, required=True)
parser.add_argument("--window-ps", type=float, required=True)
parser.add_argument("--spread-ps", type=float, required=True, help="largest spread of a scheduled group's registers")
parser.add_argument("--table", required=True)
parser.add_argument("--estimated", action="store_true", help="parasitics are placement estimates")
args = parser.parse_args()

# a table from an earlier run must not outlive a failed one
if os.path.exists(args.table):
    os.remove(args.table)

try:
    offsets = read_offsets(args.offsets)
    corners = []
    for item in args.arrivals:
        corner, path = item.split("=", 1)
        arrivals = read_arrivals(path)
        _, nominal = unscheduled_mean(arrivals, offsets)
        corners.append((corner, arrivals, nominal))
except (CheckError, ValueError) as error:
    fail(NAME, str(error))
if args.slow not in [corner for corner, _, _ in corners]:
    fail(NAME, f"no arrivals at the slow corner {args.slow}")

# measured offsets against the schedule
rows = []
misses = []
for sink, scheduled, reason in offsets:
    row = [sink, f"{scheduled:+.1f}"]
    if abs(scheduled) > args.window_ps:
        misses.append(f"{sink} scheduled {scheduled:+.1f} ps")
    for corner, arrivals, nominal in corners:
        measured = arrivals[sink][1] - nominal
        row += [f"{arrivals[sink][1]:.1f}", f"{measured:+.1f}"]
        if abs(measured) > args.window_ps:
            misses.append(f"{sink} {measured:+.1f} ps from nominal at {corner}")
        if corner == args.slow:
            error = measured - scheduled
            row.append(f"{error:+.1f}")
            if abs(error) > args.tolerance_ps:
                misses.append(f"{sink} {error:+.1f} ps off schedule at {corner}")

            # a register group is read as its mean, so its own spread is bounded too
            if arrivals[sink][0] == "group":
                gate = sink[:-len("/GCLK")]
                members = [entry[1] for entry in arrivals.values() if entry[0] != "group" and entry[3] == gate]
                if not members:
                    misses.append(f"{sink} has no register at {corner}")
                    row.append("none")
                else:
                    spread = max(members) - min(members)
                    row.append(f"{spread:.1f}")
                    if spread > args.spread_ps:
                        misses.append(f"{sink} registers spread over {spread:.1f} ps at {corner}")
            else:
                row.append("-")
    row.append(reason)
    rows.append(row)

# hand-off table
heading = ["sink", "scheduled (ps)"]
for corner, _, _ in corners:
    heading += [f"{corner} arrival (ps)", f"{corner} offset (ps)"]
    if corner == args.slow:
        heading += [f"{corner} error (ps)", f"{corner} group spread (ps)"]
heading.append("reason")

lines = ["Scheduled clock offsets", "=======================", ""]
means = ", ".join(f"{nominal:.1f} ps at {corner}" for corner, _, nominal in corners)
lines.append(f"Offsets are measured from the mean arrival of the core_clk sinks without an offset ({means}).")
lines.append("A register group is named by its gate's GCLK pin and read as the mean arrival of its registers.")
lines.append(f"Every offset must lie within {args.window_ps:g} ps of that mean at each corner, "
             f"and within {args.tolerance_ps:g} ps of its scheduled value at {args.slow}, "
             f"and a group's registers within {args.spread_ps:g} ps of each other at {args.slow}.")
if args.estimated:
    lines.append("The arrivals rest on placement estimates of the parasitics, not on extraction.")
lines.append("")
if rows:
    lines += [".. list-table::", "   :header-rows: 1", ""]
    for row in [heading] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
else:
    lines.append("No core_clk sink has a scheduled offset.")
os.makedirs(os.path.dirname(os.path.abspath(args.table)), exist_ok=True)
with open(args.table, "w") as table:
    table.write("\n".join(lines) + "\n")

verdict = "FAIL" if misses else "PASS"
if rows:
    worst = max(abs(float(row[heading.index(f"{args.slow} error (ps)")])) for row in rows)
    detail = f"{len(rows)} scheduled offsets, worst {args.slow} error {worst:.1f} ps"
else:
    detail = "the offset list is empty, nothing scheduled"
if misses:
    detail += f"; {len(misses)} misses, first: {misses[0]}"
print(f"{NAME}: {verdict} {detail} (limits {args.tolerance_ps:g} ps at {args.slow}, "
      f"{args.window_ps:g} ps from nominal, {args.spread_ps:g} ps of spread in a group; table {args.table})")
if misses:
    raise SystemExit(1)
