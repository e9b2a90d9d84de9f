#!/usr/bin/env python3
import argparse
import re

from layout import CheckError, fail, read_def_components, read_lef_masters, standard_cells

NAME = "hold_buffers"

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--prefix", required=True, help="instance name prefix of hold repair")
parser.add_argument("--limit-pct", type=float, required=True)
args = parser.parse_args()

try:
    masters = read_lef_masters(args.lef)
    cells = standard_cells(read_def_components(args.def_file), masters)
except CheckError as error:
    fail(NAME, str(error))

# hold repair buffers and delay cells
buffer_master = re.compile(r"^(BUF|HB|CKBUF|INV|CKINV)")
total_area = 0.0
hold_area = 0.0
hold_count = 0
for instance, master, data in cells:
    area = data["width"] * data["height"]
    total_area += area
    if instance.lstrip("\\").startswith(args.prefix):
        if not buffer_master.match(master):
            fail(NAME, f"{instance} carries the hold prefix but is a {master}")
        hold_area += area
        hold_count += 1

# A routed block with thousands of flops and macro inputs always gets some
# hold buffers, so finding none means a wrong prefix or an unrepaired layout.
if hold_count == 0:
    fail(NAME, f"no instance named {args.prefix}* in {args.def_file}, so hold repair was not found")

share = 100.0 * hold_area / total_area
verdict = "PASS" if share < args.limit_pct else "FAIL"
print(f"{NAME}: {verdict} {hold_count} cells named {args.prefix}*, {hold_area:.1f} um2 of "
      f"{total_area:.1f} um2 standard-cell area = {share:.2f}% (limit under {args.limit_pct:g}%)")
if verdict == "FAIL":
    raise SystemExit(1)
