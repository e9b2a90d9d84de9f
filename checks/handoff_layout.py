#!/usr/bin/env python3
import argparse
import os
import re

import klayout.db as db

from handoff_ports import expand_ports
from layout import CheckError, fail

NAME = "handoff_layout"

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="the block's abstract")
parser.add_argument("--gds", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lyt", required=True, help="the platform's KLayout technology, for its layer map")
parser.add_argument("--keepout-um", type=float, required=True, help="side of the keep-out in the core")
parser.add_argument("--margin-um", type=float, required=True, help="core to die edge")
parser.add_argument("--supplies", nargs="+", required=True)
parser.add_argument("--supply-layer", required=True)
parser.add_argument("--markers", nargs="*", default=[], metavar="LAYER/DATATYPE",
                    help="marker layers of the layout, which may lie in the keep-out")
parser.add_argument("--show", type=int, default=10)
args = parser.parse_args()

OUTLINE = db.LayerInfo(235, 0)
PIN_DATATYPE = 251
LABEL_DATATYPE = 2
OBSTRUCTION_DATATYPE = 3


def read(path, options):
    if not os.path.isfile(path):
        raise CheckError(f"no file {path}")
    layout = db.Layout()
    layout.read(path, options)
    cells = [cell for cell in layout.top_cells() if cell.name == args.top]
    if len(cells) != 1:
        raise CheckError(f"{path}: no cell {args.top}")
    return layout, cells[0]


def outline(layout, cell, path):
    index = layout.find_layer(OUTLINE)
    boxes = [shape.dbox for shape in cell.shapes(index).each()] if index is not None else []
    if len(boxes) != 1:
        raise CheckError(f"{path}: {len(boxes)} outline boxes on {OUTLINE}")
    return boxes[0]


def pins(layout, cell, path):
    """{name: sorted [(layer number, box)]} of the pin shapes of the top cell.

    A pin takes the name of the label inside it. In a layout written from a
    DEF the shape's own property holds the net's name, which differs from the
    port's where a buffer sits at the port, so it serves only for shapes
    without a label, such as all but one strap of a supply.
    """
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        labels = layout.find_layer(info.layer, LABEL_DATATYPE)
        for shape in cell.shapes(index).each():
            names = set()
            if labels is not None:
                names = {text.text_string for text in cell.shapes(labels).each_touching(shape.bbox()) if text.is_text()}
            if not names and shape.property(1) is not None:
                names = {str(shape.property(1))}
            if len(names) != 1:
                raise CheckError(f"{path}: pin shape on {info} at {shape.dbox} has the names {sorted(names)}")
            found.setdefault(names.pop(), []).append((info.layer, shape.dbox.to_s()))
    if not found:
        raise CheckError(f"{path}: no pin shapes")
    return {name: sorted(shapes) for name, shapes in found.items()}


try:
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = []
    config.produce_obstructions = True
    config.obstructions_suffix = ".OBS"
    config.obstructions_datatype = OBSTRUCTION_DATATYPE
    config.pin_property_name = 1
    metals = {}
    for line in config.layer_map.to_string().splitlines():
        match = re.match(r"'?(M\d+) : (\d+)/0'?$", line.strip())
        if match:
            metals[int(match.group(2))] = match.group(1)
    if not metals:
        raise CheckError(f"{args.lyt}: no metal layers in the LEF/DEF layer map")

    lef, lef_cell = read(args.lef, options)
    gds, gds_cell = read(args.gds, db.LoadLayoutOptions())
    misses = []

    # outline
    die = outline(lef, lef_cell, args.lef)
    gds_die = outline(gds, gds_cell, args.gds)
    if die != gds_die:
        misses.append(f"outline {die} in the abstract, {gds_die} in the layout")

    # pins, shape for shape
    lef_pins = pins(lef, lef_cell, args.lef)
    gds_pins = pins(gds, gds_cell, args.gds)
    for name in sorted(set(lef_pins) | set(gds_pins)):
        if name not in gds_pins:
            misses.append(f"pin {name} only in the abstract")
        elif name not in lef_pins:
            misses.append(f"pin {name} only in the layout")
        elif lef_pins[name] != gds_pins[name]:
            lef_only = sorted(set(lef_pins[name]) - set(gds_pins[name])) or lef_pins[name]
            gds_only = sorted(set(gds_pins[name]) - set(lef_pins[name])) or gds_pins[name]
            misses.append(f"pin {name} at {metals.get(lef_only[0][0], lef_only[0][0])} {lef_only[0][1]} in the abstract, "
                          f"{metals.get(gds_only[0][0], gds_only[0][0])} {gds_only[0][1]} in the layout")

    # supplies on the top layer only, every port a signal pin
    for supply in args.supplies:
        layers = {metals.get(layer, layer) for layer, _ in lef_pins.get(supply, [])}
        if layers != {args.supply_layer}:
            misses.append(f"supply {supply} on {sorted(layers) or 'no layer'}, not {args.supply_layer} alone")
    ports = expand_ports(args.netlist, args.top)
    signals = set(lef_pins) - set(args.supplies)
    for port in sorted(ports ^ signals):
        misses.append(f"{port} is {'a port of the netlist' if port in ports else 'a pin'} only")

    # Every metal layer that the layout uses is closed over the die but the
    # keep-out, and nothing of the block lies in the keep-out.
    scale = 1 / lef.dbu
    keepout = db.DBox(die.right - args.margin_um - args.keepout_um, die.top - args.margin_um - args.keepout_um,
                      die.right, die.top)
    closed = db.Region(die.to_itype(lef.dbu)) - db.Region(keepout.to_itype(lef.dbu))
    for number, layer in sorted(metals.items()):
        used = gds.find_layer(number, 0)
        if used is None or gds_cell.begin_shapes_rec(used).at_end():
            continue
        index = lef.find_layer(number, OBSTRUCTION_DATATYPE)
        obstruction = db.Region(lef_cell.shapes(index)) if index is not None else db.Region()
        open_area = (closed - obstruction).area() / scale ** 2
        if open_area > 0:
            misses.append(f"{layer} is used in the layout but {open_area:.1f} um2 of it is open in the abstract")
        inside = (obstruction & db.Region(keepout.to_itype(lef.dbu))).area() / scale ** 2
        if inside > 0:
            misses.append(f"{layer} is obstructed over {inside:.1f} um2 of the keep-out in the abstract")
    for index in gds.layer_indexes():
        info = gds.get_info(index)
        if info.layer == OUTLINE.layer or f"{info.layer}/{info.datatype}" in args.markers:
            continue
        shapes = gds_cell.begin_shapes_rec_overlapping(index, keepout)
        if not shapes.at_end():
            misses.append(f"layer {info} of the layout has shapes in the keep-out, first at "
                          f"{shapes.shape().dbbox().transformed(shapes.dtrans())}")
except (CheckError, RuntimeError) as error:
    fail(NAME, str(error))

signal_count = sum(1 for name in lef_pins if name not in args.supplies)
verdict = "FAIL" if misses else "PASS"
summary = (f"{NAME}: {verdict} outline {die.width():g} x {die.height():g} um, {signal_count} signal pins, "
           f"{', '.join(args.supplies)} on {args.supply_layer}, keep-out {keepout.left:g} {keepout.bottom:g} "
           f"to {keepout.right:g} {keepout.top:g}")
if misses:
    summary += f"; {len(misses)} misses, first: {misses[0]}"
print(summary)
for miss in misses[1:args.show]:
    print(f"  {miss}")
if misses:
    raise SystemExit(1)
