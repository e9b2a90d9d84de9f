#!/usr/bin/env python3
import argparse

from clock_data import read_arrivals, read_offsets, scheduled_sinks, unscheduled_mean
from layout import CheckError, fail

NAME = "clock_tree"

parser = argparse.ArgumentParser()
parser.add_argument("--arrivals", nargs="+", required=True, metavar="CORNER=FILE")
parser.add_argument("--offsets", required=True)
parser.add_argument("--insertion-ps", type=float, required=True)
parser.add_argument("--skew-ps", type=float, required=True)
parser.add_argument("--estimated", action="store_true", help="parasitics are placement estimates")
args = parser.parse_args()

results = []
missed = False
left_out = 0
try:
    offsets = read_offsets(args.offsets)
    for item in args.arrivals:
        corner, path = item.split("=", 1)
        arrivals = read_arrivals(path)
        times, _ = unscheduled_mean(arrivals, offsets)
        left_out = len(scheduled_sinks(arrivals, offsets))
        sinks = {sink: entry for sink, entry in arrivals.items() if entry[0] != "group"}
        latest_sink, (_, latest, late, _) = max(sinks.items(), key=lambda entry: entry[1][1])
        skew = max(times) - min(times)
        missed |= latest > args.insertion_ps or skew > args.skew_ps
        results.append(f"{corner} insertion {latest:.1f} ps mid arrival, judged (OCV-late arrival {late:.1f} ps, "
                       f"not judged) at {latest_sink}, skew {skew:.1f} ps over {len(times)} sinks")
except (CheckError, ValueError) as error:
    fail(NAME, str(error))

verdict = "FAIL" if missed else "PASS"
source = "estimated parasitics, not a sign-off figure" if args.estimated else "extracted parasitics"
print(f"{NAME}: {verdict} " + "; ".join(results)
      + f" ({len(offsets)} scheduled offsets, {left_out} sinks left out of the skew; limits {args.insertion_ps:g} and "
      f"{args.skew_ps:g} ps; {source})")
if missed:
    raise SystemExit(1)
