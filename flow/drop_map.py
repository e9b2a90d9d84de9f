#!/usr/bin/env python3
import argparse
import csv

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--voltage", required=True, help="voltage file of a drop analysis: instance, pin, layer, x, y, V")
parser.add_argument("--supply", type=float, required=True, help="supply in V; 0 for a ground net")
parser.add_argument("--scale-mv", type=float, required=True, help="drop at the top of the colour scale")
parser.add_argument("--tile", type=float, default=4.0, help="tile edge in um")
parser.add_argument("--title", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# worst drop in each tile
worst = {}
with open(args.voltage, newline="") as table:
    rows = csv.reader(table)
    header = next(rows)
    if header[3:6] != ["X location", "Y location", "Voltage"]:
        raise SystemExit(f"{args.voltage}: unexpected header {header}")
    for row in rows:
        x, y, volts = float(row[3]), float(row[4]), float(row[5])
        drop = abs(args.supply - volts) * 1000.0
        key = (int(x // args.tile), int(y // args.tile))
        worst[key] = max(worst.get(key, 0.0), drop)
if not worst:
    raise SystemExit(f"{args.voltage}: no points")

# blue to red in ten steps
COLOURS = ["#2c7bb6", "#4a9bc7", "#74b9d6", "#a5d4e0", "#d6eeda", "#f5f0b5", "#fdd485", "#fca55d", "#ef6a43", "#d7191c"]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("drop")
layers = [layout.layer(index + 1, 0) for index in range(len(COLOURS))]
text_layer = layout.layer(100, 0)
for (column, row), drop in worst.items():
    step = min(len(COLOURS) - 1, int(drop / args.scale_mv * len(COLOURS)))
    x, y = column * args.tile, row * args.tile
    top.shapes(layers[step]).insert(db.DBox(x, y, x + args.tile, y + args.tile))
width = (max(c for c, _ in worst) + 1) * args.tile
height = (max(r for _, r in worst) + 1) * args.tile

# scale east of the map
for index in range(len(COLOURS)):
    y = height * index / len(COLOURS)
    top.shapes(layers[index]).insert(db.DBox(width + 6, y, width + 14, y + height / len(COLOURS) - 1))
    top.shapes(text_layer).insert(db.DText(f"{args.scale_mv * index / len(COLOURS):.0f} mV",
                                           db.DTrans(width + 17, y + 1)))
top.shapes(text_layer).insert(db.DText(args.title, db.DTrans(0, height + 4)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("default-text-size", "5")
view.set_config("text-color", "#000000")
view.show_layout(layout, False)
view.clear_layers()
for index, colour in enumerate(COLOURS):
    node = lay.LayerPropertiesNode()
    node.source = f"{index + 1}/0"
    node.fill_color = int(colour.lstrip("#"), 16)
    node.frame_color = int(colour.lstrip("#"), 16)
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
node = lay.LayerPropertiesNode()
node.source = "100/0"
view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(db.DBox(-4, -4, width + 50, height + 14))
view.save_image(args.out, 640, int(640 * (height + 18) / (width + 54)))
