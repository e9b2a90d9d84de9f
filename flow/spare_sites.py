#!/usr/bin/env python3
"""Sites of the spare-cell groups, for flow/spares.tcl.

Reads the globally placed cells, their small nets, the rows and the blocked
boxes that the stage writes, gives every cell a unit (its instance-name
prefix, or for an unnamed cell the unit that most of its neighbours on small
nets have), shares the groups among the units by their cell counts, places
each unit's groups by k-means over its cells' locations from a fixed start
(the cell nearest the unit's centre, then each next the cell furthest from
the chosen ones). K-means keeps the mean distance short, not the largest:
cells in the narrow channels between macros lie far from every centre. The
last `cover` groups therefore go one at a time to the cell furthest from
all groups placed so far. Each group is snapped to the nearest row stretch
that holds it clear of blocked boxes and of the groups before it. Nothing
is random: the same input gives the same sites.

Input lines (lengths in database units):
  PARAM groups N cover C width W site S
  ROW xl xh y height orient
  BLOCK xl yl xh yh
  CELL index name x y
  NET index index ...
Output lines: group unit x y orient, then a comment with the figures.
"""
import argparse
import math
import re
import sys
from collections import Counter, defaultdict

import numpy as np

SMALL_NET = 16
ROUNDS = 12
ITERATIONS = 30
UNIT = re.compile(r"^\\?(u_[A-Za-z0-9_]+?)(\\?\[\d+\])?[./]")


def read(path):
    params, rows, blocks, names, points, nets = {}, [], [], [], [], []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "PARAM":
                params = {words[i]: int(words[i + 1]) for i in range(1, len(words), 2)}
            elif words[0] == "ROW":
                rows.append((int(words[1]), int(words[2]), int(words[3]), int(words[4]), words[5]))
            elif words[0] == "BLOCK":
                blocks.append(tuple(int(w) for w in words[1:5]))
            elif words[0] == "CELL":
                names.append(words[2])
                points.append((int(words[3]), int(words[4])))
            elif words[0] == "NET":
                nets.append([int(w) for w in words[1:]])
    return params, rows, blocks, names, np.array(points, dtype=float), nets


def units_of(names, nets):
    """Unit of every cell: its name's prefix, else its neighbours' majority."""
    label = []
    for name in names:
        match = UNIT.match(name)
        label.append(match.group(1) if match else None)
    neighbours = defaultdict(set)
    for net in nets:
        if 1 < len(net) <= SMALL_NET:
            for a in net:
                neighbours[a].update(b for b in net if b != a)
    for _ in range(ROUNDS):
        changed = {}
        for index, unit in enumerate(label):
            if unit is not None:
                continue
            tally = Counter(label[n] for n in neighbours[index] if label[n] is not None)
            if tally:
                best = max(tally.values())
                changed[index] = min(u for u, c in tally.items() if c == best)
        if not changed:
            break
        for index, unit in changed.items():
            label[index] = unit
    return [unit or "rest" for unit in label]


def apportion(counts, total):
    """Largest remainder: groups per unit in proportion to its cells."""
    cells = sum(counts.values())
    quotas = {unit: total * count / cells for unit, count in counts.items()}
    shares = {unit: int(math.floor(q)) for unit, q in quotas.items()}
    left = total - sum(shares.values())
    for unit in sorted(quotas, key=lambda u: (-(quotas[u] - shares[u]), u))[:left]:
        shares[unit] += 1
    return {unit: share for unit, share in shares.items() if share}


def kmeans(points, k):
    centre = points.mean(axis=0)
    chosen = [int(np.argmin(np.abs(points - centre).sum(axis=1)))]
    distance = np.abs(points - points[chosen[0]]).sum(axis=1)
    while len(chosen) < k:
        far = int(np.argmax(distance))
        chosen.append(far)
        distance = np.minimum(distance, np.abs(points - points[far]).sum(axis=1))
    centres = points[chosen].copy()
    for _ in range(ITERATIONS):
        gap = np.abs(points[:, None, :] - centres[None, :, :]).sum(axis=2)
        nearest = gap.argmin(axis=1)
        moved = centres.copy()
        for j in range(k):
            members = points[nearest == j]
            if len(members):
                moved[j] = np.median(members, axis=0)
        if np.array_equal(moved, centres):
            break
        centres = moved
    return centres


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def snap(centre, rows, blocks, taken, width, site):
    best = None
    cx, cy = centre
    for index, (xl, xh, y, height, orient) in enumerate(rows):
        if xh - xl < width:
            continue
        x = min(max(cx - width / 2, xl), xh - width)
        x = xl + round((x - xl) / site) * site
        x = min(x, xl + ((xh - width - xl) // site) * site)
        box = (x, y, x + width, y + height)
        if any(overlaps(box, b) for b in blocks) or any(overlaps(box, t) for t in taken):
            continue
        cost = abs(x + width / 2 - cx) + abs(y + height / 2 - cy)
        if best is None or cost < best[0]:
            best = (cost, int(x), y, orient, box)
    if best is None:
        raise SystemExit(f"spare sites: no row holds a group near {centre}")
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    params, rows, blocks, names, points, nets = read(args.input)
    total, cover = params["groups"], params["cover"]
    width, site = params["width"], params["site"]
    units = units_of(names, nets)
    counts = Counter(units)
    shares = apportion(counts, total - cover)
    taken = []
    lines = []
    centres_all = []
    for unit in sorted(shares):
        members = points[[i for i, u in enumerate(units) if u == unit]]
        for centre in kmeans(members, shares[unit]):
            cost, x, y, orient, box = snap(centre, rows, blocks, taken, width, site)
            taken.append(box)
            centres_all.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
            lines.append(f"{len(lines)} {unit} {x} {y} {orient}")
    def reach_of(centres):
        return np.abs(points[:, None, :] - np.array(centres)[None, :, :]).sum(axis=2).min(axis=1)

    reach = reach_of(centres_all)
    before = reach.max()
    for _ in range(cover):
        far = int(np.argmax(reach))
        cost, x, y, orient, box = snap(points[far], rows, blocks, taken, width, site)
        taken.append(box)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        centres_all.append(centre)
        lines.append(f"{len(lines)} cover:{units[far]} {x} {y} {orient}")
        reach = np.minimum(reach, np.abs(points - np.array(centre)).sum(axis=1))
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
        for unit in sorted(counts):
            out.write(f"# unit {unit} cells {counts[unit]} groups {shares.get(unit, 0)}\n")
        out.write(f"# cells {len(names)} groups {len(lines)} ({cover} covering), largest reach to a group "
                  f"site {before:.0f} dbu before the covering groups, then "
                  f"{reach.max():.0f} dbu, 99th percentile {np.percentile(reach, 99):.0f} dbu\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
