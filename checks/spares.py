#!/usr/bin/env python3
"""Spare cells of the routed layout against the plan (doc/floorplan.rst,
section Spare cells): count and mix by group, area and share, ties, open
outputs, fixed placement, and for each kind the largest Manhattan distance
from any logic cell to the nearest spare of that kind.

DEF writes FIRM and LOCKED cells alike as + FIXED, so the check sees fixed
or not, not which of the two."""
import argparse
import re
from collections import defaultdict

from layout import CheckError, fail, open_text, read_lef_masters, standard_cells

NAME = "spare_cells"
SPARE = re.compile(r"^spare_g(\d+)_(\w+?)(?:_(\d+))?$")
BUCKET_UM = 10.0

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--groups", type=int, required=True)
parser.add_argument("--mix", required=True, help="kind:master:count, separated by spaces")
parser.add_argument("--tielo", required=True)
parser.add_argument("--tiehi", required=True)
parser.add_argument("--reach-um", type=float, required=True)
parser.add_argument("--used", help="list of the spares that a fix uses: instance, pin, net, signal")
args = parser.parse_args()


def read_lef_pins(paths, wanted):
    """Signal pins of the wanted masters by direction."""
    pins = {}
    for path in paths:
        master = pin = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    master = words[1] if words[1] in wanted else None
                    if master:
                        pins[master] = {}
                elif master and words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    pins[master][pin] = {"direction": None, "use": "SIGNAL"}
                elif master and pin and words[0] == "DIRECTION":
                    pins[master][pin]["direction"] = words[1]
                elif master and pin and words[0] == "USE":
                    pins[master][pin]["use"] = words[1]
                elif master and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    return {m: {p: d["direction"] for p, d in ps.items() if d["use"] not in ("POWER", "GROUND")}
            for m, ps in pins.items()}


def statements(def_file, section):
    """Statements of a DEF section, each as its words up to the first '+'
    after the name, so that a net's wiring is not kept."""
    inside = False
    words = []
    collecting = False
    with open_text(def_file) as source:
        for line in source:
            if not inside:
                if line.startswith(section + " "):
                    inside = True
                continue
            if line.startswith("END " + section):
                return
            stripped = line.split()
            if not stripped:
                continue
            if stripped[0] == "-" and not collecting:
                words = []
                collecting = True
            if collecting:
                for word in stripped:
                    if word == "+" and section == "NETS":
                        collecting = None
                        break
                    words.append(word)
            if stripped[-1] == ";":
                if len(words) < 2:
                    raise CheckError(f"{def_file}: unparsed {section} statement ending {line.strip()}")
                yield words
                words = []
                collecting = False
    raise CheckError(f"{def_file}: no END {section}")


def read_components(def_file):
    components = {}
    for words in statements(def_file, "COMPONENTS"):
        name, master = words[1].lstrip("\\"), words[2]
        status, x, y = None, None, None
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                status = word
                if word != "UNPLACED":
                    x, y = int(words[i + 2]), int(words[i + 3])
                break
        components[name] = (master, status, x, y)
    if not components:
        raise CheckError(f"{def_file}: no component")
    return components


def read_connections(def_file, interesting):
    """net -> [(instance, pin)] for nets that touch an interesting instance,
    and (instance, pin) -> net for those instances."""
    nets, net_of = {}, {}
    for words in statements(def_file, "NETS"):
        name = words[1]
        ends = []
        i = 2
        while i + 3 < len(words) and words[i] == "(":
            ends.append((words[i + 1].lstrip("\\"), words[i + 2]))
            i += 4
        if any(instance in interesting for instance, _pin in ends):
            nets[name] = ends
            for end in ends:
                net_of[end] = name
    return nets, net_of


def units_per_micron(def_file):
    with open_text(def_file) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                return int(line.split()[3])
            if line.startswith("COMPONENTS"):
                break
    raise CheckError(f"{def_file}: no UNITS DISTANCE MICRONS")


class Nearest:
    """Nearest point by Manhattan distance, over a grid of buckets."""

    def __init__(self, points):
        self.buckets = defaultdict(list)
        for x, y in points:
            self.buckets[(int(x // BUCKET_UM), int(y // BUCKET_UM))].append((x, y))
        self.reach = max(max(abs(a), abs(b)) for a, b in self.buckets) + 2 if self.buckets else 0

    def distance(self, x, y):
        bx, by = int(x // BUCKET_UM), int(y // BUCKET_UM)
        best = None
        ring = 0
        while best is None or (ring - 1) * BUCKET_UM <= best:
            for i in range(bx - ring, bx + ring + 1):
                for j in (range(by - ring, by + ring + 1) if i in (bx - ring, bx + ring)
                          else (by - ring, by + ring)):
                    for px, py in self.buckets.get((i, j), ()):
                        gap = abs(px - x) + abs(py - y)
                        if best is None or gap < best:
                            best = gap
            ring += 1
            if ring > 10000:
                break
        return best


try:
    mix = {}
    for entry in args.mix.split():
        kind, master, count = entry.split(":")
        mix[kind] = (master, int(count))
    wanted = {master for master, _count in mix.values()} | {args.tielo, args.tiehi}
    masters = read_lef_masters(args.lef)
    pins = read_lef_pins(args.lef, wanted)
    missing = wanted - set(pins)
    if missing:
        raise CheckError(f"no LEF pins for {', '.join(sorted(missing))}")
    dbu = units_per_micron(args.def_file)
    components = read_components(args.def_file)
    cells = standard_cells([(n, c[0]) for n, c in components.items()], masters)
    spares = {n: c for n, c in components.items() if n.startswith("spare_")}
    nets, net_of = read_connections(args.def_file, set(spares))
    used = defaultdict(dict)
    if args.used:
        with open_text(args.used) as table:
            rows = [line.rstrip("\n").split("\t") for line in table if line.strip()]
        if not rows or rows[0][:3] != ["instance", "pin", "net"]:
            raise CheckError(f"{args.used}: header is not instance pin net")
        for row in rows[1:]:
            if len(row) < 3:
                raise CheckError(f"{args.used}: unparsed line {row}")
            if row[0].startswith("spare_"):
                used[row[0]][row[1]] = row[2]
        if not used:
            raise CheckError(f"{args.used}: no spare listed")
except CheckError as error:
    fail(NAME, str(error))

problems = []
groups = defaultdict(lambda: defaultdict(int))
kind_of = {}
for name, (master, status, x, y) in sorted(spares.items()):
    match = SPARE.match(name)
    if not match:
        problems.append(f"{name} is named spare_ but not spare_gNNN_KIND_N or _tielo/_tiehi")
        continue
    group, kind, index = match.groups()
    if index is None and kind not in ("tielo", "tiehi"):
        problems.append(f"{name} has no index")
        continue
    expected = {"tielo": args.tielo, "tiehi": args.tiehi}.get(kind) or mix.get(kind, (None,))[0]
    if expected is None:
        problems.append(f"{name} is of no kind in the mix")
        continue
    if master != expected:
        problems.append(f"{name} is a {master}, not a {expected}")
    if status != "FIXED":
        problems.append(f"{name} is {status}, not FIXED")
    groups[group][kind] += 1
    kind_of[name] = (group, kind)

if len(groups) != args.groups:
    problems.append(f"{len(groups)} groups, {args.groups} set")
for group, kinds in sorted(groups.items()):
    want = {kind: count for kind, (_master, count) in mix.items()}
    want.update(tielo=1, tiehi=1)
    if dict(kinds) != want:
        diff = sorted(k for k in set(want) | set(kinds) if want.get(k, 0) != kinds.get(k, 0))
        problems.append(f"group {group} holds {', '.join(f'{k} {kinds.get(k, 0)}/{want.get(k, 0)}' for k in diff)}")

# ties and open outputs; a used spare carries its listed connections instead
tie_masters = {args.tielo, args.tiehi}
for name in sorted(used):
    if name not in kind_of:
        problems.append(f"used spare {name} is not a spare of the layout")
for name, (group, kind) in sorted(kind_of.items()):
    master = spares[name][0]
    for pin, direction in sorted(pins[master].items()):
        net = net_of.get((name, pin))
        if pin in used.get(name, {}):
            if net != used[name][pin]:
                problems.append(f"used {name}/{pin} is on {net}, not {used[name][pin]}")
            continue
        if master in tie_masters:
            if net is None:
                problems.append(f"{name}/{pin} drives nothing")
                continue
            strangers = [i for i, _p in nets[net] if i != name and kind_of.get(i, ("",))[0] != group]
            if strangers:
                problems.append(f"{name} also drives {strangers[0]} outside its group")
        elif direction == "OUTPUT":
            if net is not None:
                problems.append(f"output {name}/{pin} is connected to {net}")
        elif pin == "CLK" and kind in mix and re.match(r"^(DFF|SDF)", master):
            if net is None:
                problems.append(f"clock {name}/{pin} is open")
        else:
            drivers = [i for i, _p in nets.get(net, []) if components.get(i, ("",))[0] in tie_masters]
            if net is None:
                problems.append(f"input {name}/{pin} is open")
            elif not drivers:
                problems.append(f"input {name}/{pin} is on {net}, which no tie cell drives")

# area and share
total_area = sum(d["width"] * d["height"] for _n, _m, d in cells)
area = defaultdict(float)
count = defaultdict(int)
for name, (group, kind) in kind_of.items():
    data = masters[spares[name][0]]
    area[kind] += data["width"] * data["height"]
    count[kind] += 1
spare_area = sum(a for k, a in area.items() if k not in ("tielo", "tiehi"))
tie_area = area["tielo"] + area["tiehi"]

# reach by kind from every logic cell
def centre(name):
    master, _status, x, y = components[name]
    data = masters[master]
    return x / dbu + data["width"] / 2, y / dbu + data["height"] / 2

# The port buffers stand on the pins at the die's edge; a fix changes the
# logic behind them.
logic = [centre(n) for n, _m, _d in cells
         if (n not in spares or n in used) and not n.startswith("port_buf") and components[n][2] is not None]
reach = {}
for kind in mix:
    points = [centre(n) for n, (g, k) in kind_of.items() if k == kind and n not in used]
    if not points:
        reach[kind] = float("inf")
        continue
    nearest = Nearest(points)
    reach[kind] = max(nearest.distance(x, y) for x, y in logic)
    if reach[kind] > args.reach_um:
        problems.append(f"a logic cell lies {reach[kind]:.1f} um from the nearest {kind}, over {args.reach_um:g}")

used_count = defaultdict(int)
for name in used:
    if name in kind_of:
        used_count[kind_of[name][1]] += 1
for kind in mix:
    print(f"  {kind:6s} {count[kind]:5d} cells ({used_count[kind]} used) {area[kind]:7.1f} um2  "
          f"largest reach of the unused {reach[kind]:5.1f} um (target {args.reach_um:g})")
for name in sorted(used):
    print(f"  used {name}: " + ", ".join(f"{pin} {net}" for pin, net in sorted(used[name].items())))
print(f"  ties   {count['tielo'] + count['tiehi']:5d} cells {tie_area:7.1f} um2")
for problem in problems[:10]:
    print(f"  {problem}")
if len(problems) > 10:
    print(f"  ... {len(problems) - 10} more")

spare_count = sum(count[k] for k in mix)
worst = max(reach, key=reach.get)
summary = (f"{len(groups)} groups, {spare_count} spares ({sum(used_count.values())} used) {spare_area:.1f} um2 + {count['tielo'] + count['tiehi']} ties "
           f"{tie_area:.1f} um2 = {100 * (spare_area + tie_area) / total_area:.2f}% of {total_area:.1f} um2 "
           f"standard-cell area; {len(logic)} logic cells, largest reach {reach[worst]:.1f} um ({worst}), "
           f"target {args.reach_um:g} um")
if problems:
    fail(NAME, f"{len(problems)} problems, first: {problems[0]}; {summary}")
print(f"{NAME}: PASS {summary}")
