#!/usr/bin/env python3
"""Picture of a layout with several sets of cells marked, each in a colour of
its own, such as the spares that ECO 3 uses and those left unused."""
import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--keepout", type=float, required=True, help="monitor keep-out edge in um")
parser.add_argument("--margin", type=float, required=True, help="core margin in um")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=960)
parser.add_argument("--mark", action="append", default=[],
                    help="file of instance names to draw in a colour of their own; repeated for each set")
parser.add_argument("--mark-label", action="append", default=[], help="legend of each --mark, in order")
args = parser.parse_args()
if len(args.mark) != len(args.mark_label):
    raise SystemExit("give one --mark-label for each --mark")

MARK_COLOURS = ["#ff00cc", "#00a0ff", "#00b050"]
if len(args.mark) > len(MARK_COLOURS):
    raise SystemExit(f"at most {len(MARK_COLOURS)} sets of marked cells")
mark_of = {}
for index, path in enumerate(args.mark):
    with open(path) as names:
        found = {line.strip().replace("\\", "") for line in names if line.strip()}
    if not found:
        raise SystemExit(f"{path} names no cell")
    for name in found:
        mark_of.setdefault(name, index)

# macro groups by instance path, with the colour that the picture gives them
GROUPS = [
    ("receive FIFOs", r"^u_rx_fifo", "#3b75af"),
    ("residual FIFOs", r"^u_res_fifo", "#6fa8dc"),
    ("fronthaul FIFO", r"^u_fh_fifo", "#8e7cc3"),
    ("alignment", r"^u_align", "#e69138"),
    ("RLS matrix", r"^u_rls", "#cc0000"),
    ("coefficients", r"^u_coef", "#38761d"),
    ("snapshots", r"^u_snapshot", "#b45f06"),
]
PIN_GROUPS = [
    ("rx_ res_", r"^(rx_|res_|cvt_)", "#3b75af"),
    ("fh_", r"^fh_", "#8e7cc3"),
    ("scan_ core_", r"^(scan_|core_)", "#444444"),
]

sizes = {}
for path in args.lef:
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and words and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))

units = 1000.0
die = None
components = []
pins = []
section = None
with open(args.def_file) as def_file:
    pending = ""
    for line in def_file:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(v) for v in re.findall(r"-?\d+", line)]
            die = [v / units for v in numbers[:4]]
        elif words[0] in ("COMPONENTS", "PINS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section:
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            record, pending = pending, ""
            fields = record.split()
            if section == "COMPONENTS":
                placed = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", record)
                if placed:
                    components.append((fields[1], fields[2], int(placed.group(2)) / units,
                                       int(placed.group(3)) / units, placed.group(4)))
            else:
                placed = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", record)
                if placed:
                    pins.append((fields[1], int(placed.group(2)) / units, int(placed.group(3)) / units))
if die is None:
    raise SystemExit(f"{args.def_file}: no DIEAREA")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ntc")
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


def box(x0, y0, x1, y1):
    return db.DBox(x0, y0, x1, y1)


# outline, core, standard cells and keep-out
top.shapes(layer("die")).insert(box(*die))
core = (die[0] + args.margin, die[1] + args.margin, die[2] - args.margin, die[3] - args.margin)
top.shapes(layer("core")).insert(box(*core))
keepout = (core[2] - args.keepout, core[3] - args.keepout, core[2], core[3])
top.shapes(layer("keepout")).insert(box(*keepout))
groups = {label: [] for label, _, _ in GROUPS}
for name, master, x, y, orient in components:
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    plain = name.replace("\\", "")
    group = next((label for label, pattern, _ in GROUPS if re.match(pattern, plain)), None)
    if master.startswith("fake"):
        if group is None:
            raise SystemExit(f"macro {plain} belongs to no group of the picture")
        groups[group].append((x, y, x + width, y + height))
        top.shapes(layer(group)).insert(box(x, y, x + width, y + height))
    elif plain in mark_of:
        top.shapes(layer(f"marked {mark_of[plain]}")).insert(box(x, y, x + width, y + height))
    elif not re.match(r"^(FILLER|TAPCELL|DECAP)", master):
        top.shapes(layer("cells")).insert(box(x, y, x + width, y + height))

# a legend east of the die, one line a group
legend_x = die[2] + 8
line = (die[3] - die[1]) / 14
extra = [("monitor keep-out", None, None)] + [(label, None, None) for label in args.mark_label]
for row, (label, _, _) in enumerate(GROUPS + extra):
    y = die[3] - line * (row + 1)
    if label in args.mark_label:
        name = f"marked {args.mark_label.index(label)}"
    else:
        name = label if label in groups and groups[label] else "keepout"
    top.shapes(layer(name)).insert(box(legend_x, y, legend_x + 6, y + 6))
    top.shapes(layer("label")).insert(db.DText(label, db.DTrans(legend_x + 9, y + 1)))
for row, text in enumerate(["west: converter link pins", "(rx_, res_, cvt_)", "south: fronthaul pins (fh_)",
                            "north: core_clk, resets, scan"]):
    y = die[1] + line * (3.2 - row * 0.8)
    top.shapes(layer("label")).insert(db.DText(text, db.DTrans(legend_x, y)))

# pins as marks on the die edge
mark = 1.2
for name, x, y in pins:
    group = next((label for label, pattern, _ in PIN_GROUPS if re.match(pattern, name)), None)
    if group is None:
        continue
    top.shapes(layer("pins " + group)).insert(box(x - mark, y - mark, x + mark, y + mark))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("default-text-size", "5")
view.set_config("text-color", "#000000")
view.show_layout(layout, False)


def style(name, fill, frame, dither, width=1):
    info = lay.LayerPropertiesNode()
    info.source = f"{layout.get_info(layers[name]).layer}/0"
    info.fill_color = int(fill.lstrip("#"), 16)
    info.frame_color = int(frame.lstrip("#"), 16)
    info.dither_pattern = dither
    info.width = width
    info.name = name
    view.insert_layer(view.end_layers(), info)


view.clear_layers()
style("die", "#ffffff", "#000000", 1, 2)
style("core", "#ffffff", "#777777", 1, 1)
style("cells", "#cfcfcf", "#cfcfcf", 0)
for label, _, colour in GROUPS:
    if label in layers:
        style(label, colour, "#000000", 0, 1)
style("keepout", "#999999", "#000000", 5, 2)
for index, colour in enumerate(MARK_COLOURS):
    if f"marked {index}" in layers:
        style(f"marked {index}", colour, colour, 0, 2)
for label, _, colour in PIN_GROUPS:
    if "pins " + label in layers:
        style("pins " + label, colour, colour, 0)
style("label", "#000000", "#000000", 0)
view.max_hier()
view.zoom_box(db.DBox(die[0] - 4, die[1] - 4, die[2] + 90, die[3] + 4))
height = int(args.width * (die[3] - die[1] + 8) / (die[2] - die[0] + 94))
view.save_image(args.out, args.width, height)
