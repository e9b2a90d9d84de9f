#!/usr/bin/env python3
import argparse
from collections import Counter

from layout import CheckError, fail, read_def_components, read_lef_masters, standard_cells

NAME = "slvt_share"

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--limit-pct", type=float, required=True)
parser.add_argument("--plan-pct", type=float, required=True, help="share that the threshold voltage plan aims under")
args = parser.parse_args()

try:
    masters = read_lef_masters(args.lef)
    cells = standard_cells(read_def_components(args.def_file), masters)
except CheckError as error:
    fail(NAME, str(error))

# threshold flavor from the master's suffix
flavors = Counter()
for instance, master, data in cells:
    suffix = master.rsplit("_", 1)[-1]
    if suffix not in ("L", "R", "SL", "SRAM"):
        fail(NAME, f"{instance}: master {master} has no threshold suffix")
    flavors[suffix] += 1

total = sum(flavors.values())
share = 100.0 * flavors["SL"] / total
verdict = "PASS" if share <= args.limit_pct else "FAIL"
plan = "within" if share <= args.plan_pct else "over"
print(f"{NAME}: {verdict} {flavors['SL']} SLVT of {total} standard cells = {share:.2f}% "
      f"(limit {args.limit_pct:g}%; {plan} the plan's {args.plan_pct:g}%; LVT {flavors['L']} = "
      f"{100.0 * flavors['L'] / total:.2f}%, RVT {flavors['R']} = {100.0 * flavors['R'] / total:.2f}%; "
      "taps, fill and decap left out)")
if verdict == "FAIL":
    raise SystemExit(1)
