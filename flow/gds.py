#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--lyt", required=True, help="the platform's KLayout technology")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
parser.add_argument("--black-box", nargs="*", default=[],
                    help="macros without a layout, kept as their LEF outline and pins")
args = parser.parse_args()


def fail(message):
    print(f"gds: {message}", file=sys.stderr)
    sys.exit(1)


for path in [args.def_file, args.lyt, *args.lef, *args.gds]:
    if not os.path.isfile(path):
        fail(f"no file {path}")

# The technology's reader settings give the layer map. Its LEF list counts
# from the DEF's folder, so it is replaced by absolute paths.
technology = db.Technology()
technology.load(args.lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False

# Cells whose layout is given are taken from it as they are; the others
# come from their LEF.
cell_layouts = []
for path in args.gds:
    layout = db.Layout()
    layout.read(path)
    cell_layouts.append(layout)
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 0

layout = db.Layout()
layout.read(args.def_file, options)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{len(tops)} top cells in {args.def_file}")
top = tops[0]

# every instantiated LEF macro has a layout, unless it is a black box; the
# other children are the vias of the DEF
macros = set()
for path in args.lef:
    with open(path) as lef:
        macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
known = set()
for library in cell_layouts:
    known.update(cell.name for cell in library.each_cell())
missing = []
black_boxes = []
for index in top.each_child_cell():
    name = layout.cell(index).name
    if name in args.black_box:
        black_boxes.append(name)
    elif name in macros and name not in known:
        missing.append(name)
if missing:
    fail(f"{len(missing)} cells have no layout: {' '.join(sorted(missing)[:10])}")

layout.write(args.out)
instances = sum(1 for _ in top.each_inst())
print(f"gds: {top.name} with {instances} instances, {len(black_boxes)} black-box masters "
      f"({' '.join(sorted(black_boxes))}), written to {args.out}")
