#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

from layout import CheckError, read_lef_masters

# The kit ships behavioural models for its RVT cells only. Every threshold
# flavor has the same functions, so each model is written once for each
# suffix, and the shared primitives once.
parser = argparse.ArgumentParser()
parser.add_argument("--models", required=True, help="folder of the kit's cell models")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--suffixes", nargs="+", default=["L", "R", "SL"])
parser.add_argument("--out", required=True)
args = parser.parse_args()

block = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b", re.S | re.M)
modules = {}
primitives = {}
files = sorted(glob.glob(os.path.join(args.models, "asap7sc7p5t_*_RVT_*.v")))
if not files:
    sys.exit(f"cell models: no kit models in {args.models}")
for path in files:
    text = open(path).read()
    for match in block.finditer(text):
        kind, name = match.group(1), match.group(2)
        if kind == "primitive":
            primitives.setdefault(name, match.group(0))
        elif name.endswith("_ASAP7_75t_R"):
            modules[name[:-len("_R")]] = match.group(0)
if not modules:
    sys.exit("cell models: no cell module found")

try:
    masters = read_lef_masters(args.lef)
except CheckError as error:
    sys.exit(f"cell models: {error}")

# taps, fill and decap have no ports
physical = sorted(name for name, data in masters.items()
                  if (data["class"] or "").startswith(("CORE SPACER", "CORE WELLTAP")))

os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out + ".new", "w") as out:
    out.write("`timescale 1ns/1ps\n\n")
    for text in primitives.values():
        out.write(text + "\n\n")
    for stem, text in sorted(modules.items()):
        # Clock trees run in zero time here, so a flop behind a deeper
        # branch would take its neighbour's new value in the same edge. A
        # small delay on every storage output keeps shifts in step.
        if re.search(r"\baltos_(dff|latch)", text):
            text = re.sub(r"^(\s*)buf \((Q|QN), ", r"\1buf #0.010 (\2, ", text, flags=re.M)
        for suffix in args.suffixes:
            renamed = re.sub(r"^module\s+\w+", f"module {stem}_{suffix}", text, count=1)
            out.write(renamed + "\n\n")
    for name in physical:
        out.write(f"module {name};\nendmodule\n\n")
os.replace(args.out + ".new", args.out)
print(f"cell models: {len(modules)} cells in {len(args.suffixes)} flavors, {len(physical)} physical cells, "
      f"{len(primitives)} primitives written to {args.out}")
