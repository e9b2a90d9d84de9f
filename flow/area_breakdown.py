#!/usr/bin/env python3
"""Cells and cell area of a synthesized netlist by unit and by function."""

import argparse
import collections
import fnmatch
import gzip
import re
import sys


class InputError(Exception):
    pass


# liberty

GROUP_OPEN = re.compile(r'^\s*(\w+)\s*\(\s*"?([^)"]*)"?\s*\)\s*\{')
SIMPLE_ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^;"]*?)"?\s*;?\s*$')
STORAGE_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable", "memory"}


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            handle = open_text(path)
        except OSError as error:
            raise InputError(f"{path}: {error}")
        with handle:
            stack = []
            cell = None
            for line in handle:
                if "/*" in line:
                    line = re.sub(r"/\*.*?\*/", "", line)
                opens = line.count("{")
                opened = GROUP_OPEN.match(line)
                if opened:
                    kind, name = opened.group(1), opened.group(2).strip()
                    stack.append((kind, name))
                    opens -= 1
                    if kind == "cell" and len(stack) == 2:
                        cell = {"area": None, "pins": {}, "clocks": set(), "kinds": set()}
                        if name not in cells:
                            cells[name] = cell
                    elif cell is not None and kind in STORAGE_GROUPS:
                        cell["kinds"].add(kind)
                else:
                    attribute = SIMPLE_ATTRIBUTE.match(line)
                    if attribute and cell is not None:
                        key, value = attribute.group(1), attribute.group(2).strip()
                        if key == "area" and len(stack) == 2:
                            cell["area"] = float(value)
                        elif key == "direction" and stack[-1][0] in ("pin", "bus"):
                            cell["pins"][stack[-1][1]] = value
                        elif key == "clock" and value == "true" and stack[-1][0] in ("pin", "bus"):
                            cell["clocks"].add(stack[-1][1])
                        elif key == "clock_gating_integrated_cell":
                            cell["kinds"].add("clock_gate")
                stack.extend([("", "")] * opens)
                for _ in range(line.count("}")):
                    if not stack:
                        raise InputError(f"{path}: unbalanced braces")
                    kind, _name = stack.pop()
                    if kind == "cell":
                        cell = None
            if stack:
                raise InputError(f"{path}: ends inside a group")
    for name, cell in cells.items():
        if cell["area"] is None:
            raise InputError(f"liberty cell {name} has no area")
        cell["storage"] = bool(cell["kinds"])
        cell["macro"] = "memory" in cell["kinds"]
        cell["flop"] = bool(cell["kinds"] & {"ff", "ff_bank"}) and not cell["macro"]
    if not cells:
        raise InputError("no liberty cell read")
    return cells


# netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],;.:=]")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def constant_bits(token):
    width, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(int(width), "0")[-int(width):]
    return ["const" + b for b in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.ports = []
        self.instances = []
        self.assigns = []


def parse_verilog(path):
    try:
        with open(path) as handle:
            tokens = tokens_of(handle.read())
    except OSError as error:
        raise InputError(f"{path}: {error}")
    modules = {}
    position = 0

    def expect(value):
        nonlocal position
        if position >= len(tokens) or tokens[position] != value:
            found = tokens[position] if position < len(tokens) else "end of file"
            raise InputError(f"{path}: expected '{value}', found '{found}'")
        position += 1

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def signal(module):
        nonlocal position
        token = tokens[position]
        position += 1
        if "'" in token:
            return constant_bits(token)
        if token == "{":
            bits = []
            while True:
                bits.extend(signal(module))
                if tokens[position] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        name = name_of(token)
        if position < len(tokens) and tokens[position] == "[":
            position += 1
            high = int(tokens[position])
            position += 1
            low = high
            if tokens[position] == ":":
                low = int(tokens[position + 1])
                position += 2
            expect("]")
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]

    while position < len(tokens):
        if tokens[position] != "module":
            raise InputError(f"{path}: expected 'module', found '{tokens[position]}'")
        module = Module(name_of(tokens[position + 1]))
        position += 2
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                bounds = None
                if tokens[position] == "[":
                    bounds = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while True:
                    name = name_of(tokens[position])
                    position += 1
                    if bounds:
                        module.ranges[name] = bounds
                    if keyword != "wire":
                        module.ports.append((keyword, name))
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
            elif keyword == "assign":
                position += 1
                left = signal(module)
                expect("=")
                right = signal(module)
                expect(";")
                if len(left) != len(right):
                    raise InputError(f"{path}: assign of unequal widths in {module.name}")
                module.assigns.extend(zip(left, right))
            else:
                kind = name_of(keyword)
                instance = name_of(tokens[position + 1])
                position += 2
                expect("(")
                pins = {}
                while tokens[position] != ")":
                    expect(".")
                    pin = name_of(tokens[position])
                    position += 1
                    expect("(")
                    pins[pin] = [] if tokens[position] == ")" else signal(module)
                    expect(")")
                    if tokens[position] == ",":
                        position += 1
                expect(")")
                expect(";")
                module.instances.append((kind, instance, pins))
        position += 1
        modules[module.name] = module
    return modules


# kept instances

def kept_instances(hierarchy, library, top):
    paths = {}

    def walk(module_name, prefix):
        module = hierarchy[module_name]
        for kind, instance, _pins in module.instances:
            if kind in library:
                continue
            if kind not in hierarchy:
                raise InputError(f"cell {kind} of {instance} is neither a library cell nor a module")
            path = f"{prefix}{instance}"
            paths[path] = kind
            walk(kind, path + ".")

    walk(top, "")
    return paths


TOP = "(top)"


def own_path(unit):
    return "" if unit == TOP else unit


def plain_name(name):
    return re.sub(r"\[\d+\]", "", re.sub(r"\$.*$", "", name))


# groups

def read_groups(path):
    rules = collections.OrderedDict()
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error}")
    if not lines or lines[0].split("\t") != ["unit", "group", "patterns"]:
        raise InputError(f"{path}: the first line must be 'unit<TAB>group<TAB>patterns'")
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 3 or not fields[2].split():
            raise InputError(f"{path}:{number}: three tab-separated fields needed")
        unit, group, patterns = fields
        rules.setdefault(unit, []).append((group, patterns.split()))
    return rules


def group_of(rules, key):
    for index, (group, patterns) in enumerate(rules):
        if any(fnmatch.fnmatchcase(key, pattern) for pattern in patterns):
            return index
    return None


# breakdown

def breakdown(args):
    library = read_liberty(args.liberty)
    hierarchy = parse_verilog(args.hierarchy)
    flat = parse_verilog(args.netlist)
    if len(flat) != 1:
        raise InputError(f"{args.netlist}: one flat module expected, found {len(flat)}")
    top_name, top = next(iter(flat.items()))
    if top_name not in hierarchy:
        raise InputError(f"top {top_name} is missing from {args.hierarchy}")
    kept = kept_instances(hierarchy, library, top_name)
    rules = read_groups(args.groups)
    units = {path for path in kept if "." not in path} | {TOP}
    for unit in rules:
        if unit not in units:
            raise InputError(f"{args.groups}: no unit instance {unit}")

    # cells, their owners and their pins
    cells = []
    alias = {}
    for left, right in top.assigns:
        alias[left] = right

    def net(bit):
        seen = 0
        while bit in alias:
            bit = alias[bit]
            seen += 1
            if seen > len(alias):
                raise InputError(f"assign loop at {bit}")
        return bit

    for kind, instance, pins in top.instances:
        if kind not in library:
            raise InputError(f"cell {instance} is of {kind}, which no liberty file defines")
        entry = library[kind]
        owner = ""
        parts = instance.split(".")
        for length in range(len(parts) - 1, 0, -1):
            if ".".join(parts[:length]) in kept:
                owner = ".".join(parts[:length])
                break
        inputs, outputs = [], []
        for pin, bits in pins.items():
            direction = entry["pins"].get(pin)
            if direction is None:
                raise InputError(f"cell {instance}: {kind} has no pin {pin}")
            if pin in entry["clocks"]:
                continue
            target = outputs if direction == "output" else inputs
            target.extend(net(bit) for bit in bits if not bit.startswith("const"))
        cells.append({
            "name": instance, "kind": kind, "owner": owner,
            "unit": owner.split(".")[0] if owner else TOP,
            "area": entry["area"], "storage": entry["storage"], "macro": entry["macro"],
            "flop": entry["flop"],
            "inputs": inputs, "outputs": outputs, "group": None,
        })

    driver = {}
    for index, cell in enumerate(cells):
        for bit in cell["outputs"]:
            if bit in driver:
                raise InputError(f"net {bit} has two drivers")
            driver[bit] = index
    top_outputs = []
    for direction, name in top.ports:
        if direction == "output":
            if name in top.ranges:
                high, low = top.ranges[name]
                step = -1 if high >= low else 1
                top_outputs.extend(net(f"{name}[{i}]") for i in range(high, low + step, step))
            else:
                top_outputs.append(net(name))

    # groups of registers and of kept submodules
    for cell in cells:
        unit = cell["unit"]
        if unit not in rules:
            continue
        home = own_path(unit)
        start = len(home) + 1 if home else 0
        if cell["owner"] != home:
            key = plain_name(cell["owner"][start:])
        elif cell["storage"]:
            key = plain_name(cell["name"][start:])
        else:
            continue
        cell["group"] = group_of(rules[unit], key)
        if cell["group"] is None:
            raise InputError(f"{cell['name']}: no group of {unit} matches {key}")

    # walk back from every pin that a unit's own logic drives
    for unit, unit_rules in rules.items():
        outside = len(unit_rules)
        home = own_path(unit)
        own = lambda i: cells[i]["owner"] == home and not cells[i]["storage"]
        seeds = []
        for reader in cells:
            if reader["owner"] == home and not reader["storage"]:
                continue
            group = reader["group"] if reader["unit"] == unit else outside
            for bit in reader["inputs"]:
                source = driver.get(bit)
                if source is not None and own(source):
                    seeds.append((group, source))
        for bit in top_outputs:
            source = driver.get(bit)
            if source is not None and own(source):
                seeds.append((outside, source))
        # of two groups at the same depth, the one listed first takes the cell
        seeds.sort(key=lambda seed: seed[0])
        queue = collections.deque()
        for group, source in seeds:
            if cells[source]["group"] is None:
                cells[source]["group"] = group
                queue.append(source)
        while queue:
            index = queue.popleft()
            for bit in cells[index]["inputs"]:
                source = driver.get(bit)
                if source is not None and own(source) and cells[source]["group"] is None:
                    cells[source]["group"] = cells[index]["group"]
                    queue.append(source)
        for cell in cells:
            if cell["unit"] == unit and cell["group"] is None:
                cell["group"] = outside + 1

    # tables
    lines = []

    def row(label, members):
        standard = [c for c in members if not c["macro"]]
        macros = [c for c in members if c["macro"]]
        return (f"{label}\t{len(standard)}\t{sum(c['area'] for c in standard):.1f}\t"
                f"{sum(1 for c in standard if c['flop'])}\t{len(macros)}\t{sum(c['area'] for c in macros):.1f}")

    header = "cells\tarea_um2\tflip_flops\tmacros\tmacro_area_um2"
    by_unit = collections.OrderedDict()
    for cell in cells:
        by_unit.setdefault(cell["unit"], []).append(cell)
    names = {unit: [group for group, _patterns in unit_rules] + ["unit outputs", "unreached"]
             for unit, unit_rules in rules.items()}
    parts = []
    for unit, members in by_unit.items():
        if unit == TOP and TOP in rules:
            for index, name in enumerate(names[TOP]):
                chosen = [c for c in members if c["group"] == index]
                if chosen:
                    parts.append((f"{TOP} {name}" if index >= len(rules[TOP]) else name, chosen))
        else:
            parts.append((unit, members))
    lines.append(f"unit\t{header}")
    for label, members in sorted(parts, key=lambda part: -sum(c["area"] for c in part[1] if not c["macro"])):
        lines.append(row(label, members))
    lines.append(row("total", cells))
    for unit, unit_rules in rules.items():
        if unit == TOP:
            continue
        members = by_unit.get(unit, [])
        lines.append("")
        lines.append(f"{unit} group\t{header}")
        for index, name in enumerate(names[unit]):
            chosen = [c for c in members if c["group"] == index]
            if chosen or index < len(unit_rules):
                lines.append(row(name, chosen))
        lines.append(row("total", members))
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="flat netlist, cells named by their module's path")
    parser.add_argument("--hierarchy", required=True, help="hierarchical netlist of the same run")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--groups", required=True, help="unit, group and name patterns, tab-separated")
    parser.add_argument("--out")
    args = parser.parse_args()
    try:
        breakdown(args)
    except (InputError, ValueError, IndexError) as error:
        print(f"area_breakdown: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
