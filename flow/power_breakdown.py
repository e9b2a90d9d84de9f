#!/usr/bin/env python3

import argparse
import bisect
import collections
import gzip
import json
import math
import os
import re
import sys
import tomllib


class InputError(Exception):
    pass


UNITS = ["u_lane", "u_rls", "u_align", "u_coef", "u_basis", "u_fine_delay",
         "u_lag_window", "u_parser", "u_scheduler", "u_snapshot"]
FIFO_UNITS = {"u_rx_fifo": "receive FIFOs", "u_res_fifo": "residual FIFOs", "u_fh_fifo": "fronthaul FIFO"}
PORT_UNITS = {"u_cvt_port": "converter port", "u_fh_port": "fronthaul port"}
CLOCK_PORTS = ["core_clk", "cvt_clk", "fh_clk", "scan_clk"]
ANON = re.compile(r"^(_\d+_(_\d+)?|rebuffer\d+|remap\d+|load_slew\d+|net\d+|split\d+|wire\d+|max_length\d+|hold\d+)$")
HOLD = re.compile(r"^hold\d+$")
SPARE = re.compile(r"^spare_g\d+_")
PORT_BUF = re.compile(r"^(port_buf|port_load_buf)\d+$")
FILL = re.compile(r"^(FILLER|TAP|PHY_)")
ROW_ORDER = UNITS + ["receive FIFOs", "residual FIFOs", "fronthaul FIFO", "converter port",
                     "fronthaul port", "port buffers", "resets", "clock tree", "hold buffers",
                     "spares", "ties and fillers"]


def fail(message):
    raise InputError(message)


def open_text(path):
    if not os.path.isfile(path):
        fail(f"{path}: missing")
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# ---------------------------------------------------------------- liberty

GROUP_OPEN = re.compile(r'^\s*(\w+)\s*\(\s*"?([^)"]*?)"?\s*\)\s*\{\s*$')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^;"]*?)"?\s*;?\s*$')
COMPLEX = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*;?\s*$')


def numbers(text):
    return [float(x) for x in re.findall(r"[-+0-9.eE]+", text.replace('"', " ").replace(",", " "))
            if re.match(r"^[-+]?[0-9.]+([eE][-+]?\d+)?$", x)]


def read_liberty(path, cells):
    """Cells' area, pin directions and clock pins, and the internal power groups of clock pins."""
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    unit = {"voltage": None, "cap": None, "time": None}
    stack = []
    cell = pin = power = table = None
    for number, line in enumerate(text.split("\n"), 1):
        if not line.strip():
            continue
        opened = GROUP_OPEN.match(line)
        if opened:
            kind, name = opened.group(1), opened.group(2).strip()
            stack.append(kind)
            if kind == "cell" and len(stack) == 2:
                cell = cells.setdefault(name, {"area": 0.0, "pins": {}, "clock_power": [], "unit": None, "lib": path})
                cell["unit"] = unit
            elif kind in ("pin", "bus") and cell is not None and len(stack) == 3:
                pin = cell["pins"].setdefault(name, {"direction": None, "clock": False})
                pin["name"] = name
            elif kind == "internal_power" and pin is not None and pin["clock"] and len(stack) == 4:
                power = {"when": "", "pg": "", "rise": None, "fall": None, "pin": pin["name"]}
                cell["clock_power"].append(power)
            elif kind in ("rise_power", "fall_power") and power is not None:
                table = {"kind": kind, "index": None, "values": None}
            continue
        stripped = line.strip()
        if stripped == "}" or stripped == "};":
            if not stack:
                fail(f"{path}:{number}: unbalanced brace")
            kind = stack.pop()
            if kind in ("rise_power", "fall_power") and table is not None:
                if table["values"] is None:
                    fail(f"{path}:{number}: power table without values")
                power["rise" if kind == "rise_power" else "fall"] = (table["index"], table["values"])
                table = None
            elif kind == "internal_power":
                power = None
            elif kind in ("pin", "bus") and len(stack) == 2:
                pin = None
            elif kind == "cell" and len(stack) == 1:
                cell = None
            continue
        attribute = ATTRIBUTE.match(line)
        if attribute:
            key, value = attribute.group(1), attribute.group(2).strip()
            if key == "voltage_unit" and len(stack) == 1:
                unit["voltage"] = float(re.match(r"([0-9.]+)", value).group(1)) * {"V": 1.0, "mV": 1e-3}[re.sub(r"[0-9.]", "", value)]
            elif key == "time_unit" and len(stack) == 1:
                unit["time"] = float(re.match(r"([0-9.]+)", value).group(1)) * {"ps": 1e-12, "ns": 1e-9}[re.sub(r"[0-9.]", "", value)]
            elif cell is not None and len(stack) == 2 and key == "area":
                cell["area"] = float(value)
            elif pin is not None and len(stack) == 3 and key == "direction":
                pin["direction"] = value
            elif pin is not None and len(stack) == 3 and key == "clock":
                pin["clock"] = value == "true"
            elif power is not None and len(stack) == 4 and key == "when":
                power["when"] = value
            elif power is not None and len(stack) == 4 and key == "related_pg_pin":
                power["pg"] = value
            continue
        complex_ = COMPLEX.match(line)
        if complex_:
            key, value = complex_.group(1), complex_.group(2)
            if key == "capacitive_load_unit" and len(stack) == 1:
                amount, scale = [x.strip() for x in value.split(",")]
                unit["cap"] = float(amount) * {"ff": 1e-15, "pf": 1e-12}[scale.lower()]
            elif table is not None and key == "index_1":
                table["index"] = numbers(value)
            elif table is not None and key == "values":
                table["values"] = numbers(value)
            continue
        # any other line: keep the group depth right
        for char in line:
            if char == "{":
                stack.append("?")
            elif char == "}":
                if not stack:
                    fail(f"{path}:{number}: unbalanced brace")
                stack.pop()
    if stack:
        fail(f"{path}: ends inside a group (truncated?)")
    if None in unit.values():
        fail(f"{path}: no voltage_unit, time_unit or capacitive_load_unit")


def interpolate(table, slew):
    index, values = table
    if not index or len(values) == 1:
        return values[0]
    if len(index) != len(values):
        fail("power table with index and values of different length")
    position = bisect.bisect_left(index, slew)
    position = min(max(position, 1), len(index) - 1)
    x0, x1 = index[position - 1], index[position]
    y0, y1 = values[position - 1], values[position]
    return y0 + (y1 - y0) * (slew - x0) / (x1 - x0)


def clock_pin_energy(cell, slew, pin):
    """Energy (J) per clock-pin transition: the mean of rise and fall, over the functional states
    (SE low where the cell has a scan enable), with a state's VDD and VSS groups added, as
    sign-off's timer adds them."""
    groups = [g for g in cell["clock_power"] if g["pin"] == pin.split("[", 1)[0]]
    functional = [g for g in groups if "!SE" in g["when"].replace(" ", "")]
    if functional:
        groups = functional
    if not groups:
        return None
    slew = slew * 1e-12 / cell["unit"]["time"]
    states = collections.defaultdict(float)
    for group in groups:
        rise = interpolate(group["rise"], slew) if group["rise"] else 0.0
        fall = interpolate(group["fall"], slew) if group["fall"] else 0.0
        states[group["when"]] += (rise + fall) / 2
    unit = cell["unit"]
    return sum(states.values()) / len(states) * unit["voltage"] ** 2 * unit["cap"]


# ---------------------------------------------------------------- netlist

def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    ports = {}
    alias = {}
    module = 0
    statements = re.split(r";(?=\s|$)", text)
    token = re.compile(r"\\\S+|[^\s(]+")
    for statement in statements:
        body = statement.strip()
        if not body:
            continue
        if body.startswith("endmodule"):
            module -= 1
            body = body[len("endmodule"):].strip()
            if not body:
                continue
        head = body.split(None, 1)[0]
        if head == "module":
            module += 1
            continue
        if head in ("input", "output", "inout"):
            rest = body[len(head):].strip()
            bus = re.match(r"^\[(\d+):(\d+)\]\s*(.*)$", rest, re.S)
            names = [unescape(x) for x in (bus.group(3) if bus else rest).split(",")]
            for name in names:
                if bus:
                    high, low = int(bus.group(1)), int(bus.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = head
                else:
                    ports[name] = head
            continue
        if head == "wire":
            continue
        if head == "assign":
            match = re.match(r"^assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$", body)
            if not match:
                fail(f"{path}: unparsed assign: {body[:80]}")
            alias[unescape(match.group(1))] = unescape(match.group(2))
            continue
        words = token.findall(body[:400])
        if len(words) < 2:
            fail(f"{path}: unparsed statement: {body[:80]}")
        cell, name = words[0], unescape(words[1])
        start = body.find(words[1]) + len(words[1])
        connection = body[start:].strip()
        if not (connection.startswith("(") and connection.endswith(")")):
            fail(f"{path}: unparsed instance {name}: {connection[:60]}")
        pins = {}
        inner = connection[1:-1]
        for match in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^()]*?)\s*\)", inner):
            value = match.group(2).strip()
            if value.startswith("{"):
                bits = [unescape(x) for x in value[1:-1].split(",")]
                for position, bit in enumerate(bits):
                    pins[f"{match.group(1)}[{len(bits) - 1 - position}]"] = bit
            elif value:
                pins[match.group(1)] = unescape(value)
        named = len(re.findall(r"(?:^|[\s,(])\.\w+\s*\(", inner))
        parsed = len(re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^()]*?)\s*\)", inner))
        if named != parsed:
            fail(f"{path}: instance {name}: {parsed} of {named} pin connections parsed")
        instances[name] = (cell, pins)
    if module != 0:
        fail(f"{path}: module not closed (truncated?)")
    if not instances:
        fail(f"{path}: no instances")
    return instances, ports, alias


# ---------------------------------------------------------------- sign-off outputs

def read_instances(path):
    rows = {}
    with open_text(path) as handle:
        header = handle.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            fail(f"{path}: unexpected header {header!r}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not line.endswith("\n"):
                fail(f"{path}:{number}: unparsed line {line[:80]!r}")
            try:
                internal, switching, leakage, total = (float(x) for x in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: unparsed number in {line[:80]!r}")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail(f"{path}:{number}: total is not the sum of its parts")
            if fields[0] in rows:
                fail(f"{path}:{number}: instance {fields[0]} twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    return rows


def read_activity(path):
    activity = {}
    line_re = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    trailer = []
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = line_re.match(line)
            if match and not trailer:
                try:
                    activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    fail(f"{path}:{number}: unparsed numbers")
            elif trailer or line.startswith("foreach "):
                trailer.append(line)
            else:
                fail(f"{path}:{number}: unparsed line {line[:80]!r}")
    text = "\n".join(trailer)
    if not trailer or text.count("{") != text.count("}") or "sta::set_power_pin_activity" not in text:
        fail(f"{path}: the closing block that applies the activities is missing (truncated?)")
    return activity


# ---------------------------------------------------------------- attribution

def direct_row(name):
    if FILL.match(name):
        return "ties and fillers"
    if HOLD.match(name):
        return "hold buffers"
    if SPARE.match(name):
        return "spares"
    if PORT_BUF.match(name):
        return "port buffers"
    top = re.split(r"[.\[]", name, 1)[0]
    if top in UNITS:
        return top
    for prefix, row in FIFO_UNITS.items():
        if re.match(prefix + r"\d*$", top):
            return row
    if top in PORT_UNITS:
        return PORT_UNITS[top]
    if re.match(r"u_\w+_reset_sync$", top):
        return "resets"
    if re.match(r"u_\w+_clk_mux$", top):
        return "clock tree"
    return None


def fmt(value, digits=2):
    return f"{value:,.{digits}f}"


def write_tsv(path, header, rows):
    with open(path, "w") as handle:
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(str(x) for x in row) + "\n")


def rst_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {x}" for x in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off folder of the design (holds power/, activity/ and report.json)")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="standard-cell Liberty at the power corner")
    parser.add_argument("--limits", required=True, help="sign-off limits (power.macro_mw)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock-slew-ps", type=float, default=30.0)
    parser.add_argument("--few", type=float, default=0.05,
                        help="a register group changes in few cycles if none of its bits toggles in more than this share of its clock cycles")
    parser.add_argument("--top", type=int, default=15)
    args = parser.parse_args()

    signoff = args.signoff
    power_dir = os.path.join(signoff, "power")
    report_path = os.path.join(signoff, "report.json")
    if not os.path.isfile(report_path):
        fail(f"{report_path}: missing")
    with open(report_path) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    group_keys = ["internal", "switching", "leakage", "clock", "sequential", "combinational", "macro", "pad"]
    for key in ["power_mw", "period_core_clk_ns", "period_cvt_clk_ns", "period_fh_clk_ns",
                "bench_lags", "bench_rls_update_interval_cycles"] + [f"{k}_power_mw" for k in group_keys]:
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{report_path}: figure {key} missing")
    check = report.get("checks", {}).get("power", {})
    if check.get("status") != "pass":
        fail(f"{report_path}: checks.power is {check.get('status')!r}, not pass")

    with open(args.limits, "rb") as handle:
        macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw")
    if not macro_mw:
        fail(f"{args.limits}: no [power.macro_mw]")

    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)
    macro_libs = sorted(os.path.join(power_dir, x) for x in os.listdir(power_dir) if re.match(r"macro\d+\.lib$", x))
    if not macro_libs:
        fail(f"{power_dir}: no macro views")
    for path in macro_libs:
        read_liberty(path, cells)

    rows = read_instances(os.path.join(power_dir, "instances.tsv"))
    activity = read_activity(os.path.join(signoff, "activity", "activity.tcl"))
    instances, ports, alias = read_netlist(args.netlist)

    # the table and the netlist must hold the same leaf instances of the same cells
    missing = set(instances) - set(rows)
    extra = set(rows) - set(instances)
    if missing or extra:
        fail(f"instances.tsv and the netlist differ: {len(missing)} instances without power "
             f"(e.g. {sorted(missing)[:2]}), {len(extra)} unknown (e.g. {sorted(extra)[:2]})")
    for name, (cell, _) in instances.items():
        if rows[name][0] != cell:
            fail(f"{name}: cell {cell} in the netlist, {rows[name][0]} in instances.tsv")
        if cell not in cells:
            # physical cells (fillers, taps) have no Liberty: no pins and no power
            if instances[name][1] or rows[name][4] != 0:
                fail(f"{name}: cell {cell} has no Liberty")
            cells[cell] = {"area": 0.0, "pins": {}, "clock_power": [], "unit": None, "lib": None}

    # the table must add up to sign-off's figures
    macros = [n for n, (c, _) in instances.items() if c in macro_mw]
    fixed = {n: macro_mw[instances[n][0]] * 1e-3 for n in macros}
    sums = [sum(r[i] for r in rows.values()) for i in (1, 2, 3, 4)]
    checks = [("internal", sums[0], figures["internal_power_mw"]), ("switching", sums[1], figures["switching_power_mw"]),
              ("leakage", sums[2], figures["leakage_power_mw"]), ("total", sums[3] + sum(fixed.values()), figures["power_mw"]),
              ("macro", sum(rows[n][4] for n in macros) + sum(fixed.values()), figures["macro_power_mw"])]
    for label, value, figure in checks:
        if abs(value * 1e3 - figure) > 1e-4 * figure + 1e-6:
            fail(f"instances.tsv gives {label} {value * 1e3:.4f} mW, report.json {figure:.4f} mW")

    f_core = 1e9 / figures["period_core_clk_ns"]
    f_clock = {"core_clk": f_core, "cvt_clk": 1e9 / figures["period_cvt_clk_ns"], "fh_clk": 1e9 / figures["period_fh_clk_ns"]}
    for port in ("core_clk", "cvt_clk", "fh_clk"):
        if port not in activity:
            fail(f"activity of port {port} missing")
        if abs(activity[port][0] / (2 * f_clock[port]) - 1) > 0.01:
            fail(f"{port}: activity {activity[port][0]:.4g}/s is not both edges of {f_clock[port]:.4g} Hz")

    def act(inst, pin):
        key = f"{inst}.{pin}"
        if key not in activity:
            fail(f"no activity for pin {key}")
        return activity[key]

    # connectivity
    def net_of(net):
        seen = 0
        while net in alias and seen < 10:
            net, seen = alias[net], seen + 1
        return net
    drivers = {}
    loads = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        lib = cells[cell]["pins"]
        for pin, net in pins.items():
            base = pin.split("[", 1)[0]
            if base not in lib or lib[base]["direction"] is None:
                fail(f"{name}: pin {pin} of {cell} has no direction in Liberty")
            net = net_of(net)
            if lib[base]["direction"] == "output":
                drivers[net] = (name, pin)
                outputs[name].append(net)
            else:
                loads[net].append((name, pin))
    output_nets = {net_of(p) for p, d in ports.items() if d == "output"}

    def is_sequential(cell):
        return any(p["clock"] for p in cells[cell]["pins"].values())

    # clock network: from the clock ports through every cell that is not clocked, to the clock pins
    clock_cells = {}      # instance -> port it descends from
    sinks = {}            # (instance, pin) -> (port, gate or None)
    gates = {}            # gate instance -> port
    stack = [(net_of(p), p, None) for p in CLOCK_PORTS if p in ports]
    visited = set()
    while stack:
        net, root, gate = stack.pop()
        if (net, root, gate) in visited:
            continue
        visited.add((net, root, gate))
        for inst, pin in loads.get(net, []):
            cell = instances[inst][0]
            lib = cells[cell]["pins"]
            if cell.startswith("ICG"):
                if lib[pin]["clock"]:
                    gates[inst] = root
                    for out in outputs[inst]:
                        stack.append((out, root, inst))
                continue
            if is_sequential(cell):
                if lib[pin.split("[", 1)[0]]["clock"]:
                    key = (inst, pin)
                    if key not in sinks or root != "scan_clk":
                        sinks[key] = (root, gate)
                continue
            if inst not in clock_cells or root != "scan_clk":
                clock_cells[inst] = root
            for out in outputs[inst]:
                stack.append((out, root, gate))
    # scan_clk reaches the functional trees through the muxes; a cell is of the functional clock it carries
    if not sinks:
        fail("no clock sinks found from the clock ports")

    # rows: named instances by name, clock cells to the clock tree, the others by connectivity
    row_of = {}
    anonymous = []
    for name, (cell, pins) in instances.items():
        row = direct_row(name)
        if name in clock_cells and row not in ("hold buffers",):
            row = "clock tree"
        if cell.startswith("TIE") and row is None:
            row = "ties and fillers"
        if row is None:
            if ANON.match(name) or re.match(r"^\w+\d+$", name):
                anonymous.append(name)
            else:
                row = "clock tree" if name in clock_cells else None
                if row is None:
                    fail(f"{name}: no rule attributes this instance")
        if row is not None:
            row_of[name] = row

    # forward share: each net's loads share it evenly; a load with a unit takes its part, an
    # unattributed cell passes its part on through its outputs
    attributable = set(UNITS) | set(FIFO_UNITS.values()) | set(PORT_UNITS.values()) | {"resets", "spares"}
    anon_set = set(anonymous) | {n for n, r in row_of.items() if r == "hold buffers"} | {n for n, r in row_of.items() if r == "port buffers"}
    forward = {}

    def share_forward(start_net):
        order = [(start_net, False)]
        while order:
            net, expanded = order.pop()
            if net in forward and not expanded:
                continue
            if not expanded:
                forward[net] = None  # in progress
                order.append((net, True))
                for inst, _ in loads.get(net, []):
                    if inst in anon_set:
                        for out in outputs[inst]:
                            if out not in forward:
                                order.append((out, False))
                continue
            total = collections.Counter()
            parts = 0
            for inst, _ in loads.get(net, []):
                parts += 1
                if inst in anon_set:
                    sub = collections.Counter()
                    outs = outputs[inst]
                    for out in outs:
                        value = forward.get(out)
                        if value:
                            for key, weight in value.items():
                                sub[key] += weight / len(outs)
                    for key, weight in sub.items():
                        total[key] += weight
                else:
                    row = row_of.get(inst)
                    if row == "clock tree" and instances[inst][0].startswith("ICG"):
                        row = direct_row(inst)
                    if row in attributable:
                        total[row] += 1.0
            norm = sum(total.values())
            forward[net] = {k: v / norm for k, v in total.items()} if norm else {}
        return forward[start_net]

    backward = {}

    def share_backward(name, depth=0):
        if name in backward:
            return backward[name]
        backward[name] = {}
        total = collections.Counter()
        cell, pins = instances[name]
        lib = cells[cell]["pins"]
        for pin, net in pins.items():
            if lib[pin.split("[", 1)[0]]["direction"] == "output":
                continue
            driver = drivers.get(net_of(net))
            if driver is None:
                continue
            row = row_of.get(driver[0])
            if driver[0] in anon_set and depth < 200:
                for key, weight in share_backward(driver[0], depth + 1).items():
                    total[key] += weight
            elif row in attributable:
                total[row] += 1.0
        norm = sum(total.values())
        backward[name] = {k: v / norm for k, v in total.items()} if norm else {}
        return backward[name]

    sys.setrecursionlimit(10000)
    split = {}
    unresolved = []
    for name in sorted(anon_set):
        share = collections.Counter()
        outs = outputs[name]
        for out in outs:
            for key, weight in (share_forward(out) or {}).items():
                share[key] += weight / len(outs)
        if not share:
            share = collections.Counter(share_backward(name))
        norm = sum(share.values())
        share = collections.Counter({k: v / norm for k, v in share.items()}) if norm else share
        if not share and any(o in output_nets for o in outs):
            share = collections.Counter({"port buffers": 1.0})
        if not share:
            unresolved.append(name)
            share = collections.Counter({"unattributed": 1.0})
        split[name] = share

    # ---------------------------------------------------------------- (a) sign-off's groups
    os.makedirs(args.out, exist_ok=True)
    outdir = args.out
    rst = []
    total_mw = figures["power_mw"]
    signoff_rows = []
    for key in group_keys:
        value = figures[f"{key}_power_mw"]
        signoff_rows.append((key, fmt(value, 2), fmt(100 * value / total_mw, 1)))
    signoff_rows.append(("total", fmt(total_mw, 2), "100.0"))
    write_tsv(os.path.join(outdir, "groups.tsv"), ["group", "mW", "percent"], signoff_rows)

    # ---------------------------------------------------------------- register clock pins
    slew = args.clock_slew_ps
    pin_power = {}
    for (inst, pin), (root, gate) in sinks.items():
        cell = instances[inst][0]
        density = act(inst, pin)[0]
        energy = clock_pin_energy(cells[cell], slew, pin)
        if energy is None:
            fail(f"{cell}: no internal power on its clock pin {pin}")
        pin_power[(inst, pin)] = energy * density

    # check of the estimate against flops whose data pins never toggle
    ratios = []
    for (inst, pin), value in pin_power.items():
        cell, pins = instances[inst]
        if cell in macro_mw or value <= 0:
            continue
        quiet = all(act(inst, p)[0] == 0 for p in pins if p != pin and not cells[cell]["pins"][p]["clock"])
        if quiet:
            ratios.append(value / rows[inst][1] if rows[inst][1] > 0 else float("inf"))
    ratios.sort()

    # ---------------------------------------------------------------- (b) units
    columns = ["logic", "registers", "clock gates", "macros", "macro fixed"]
    table = collections.defaultdict(lambda: collections.Counter())
    counts = collections.defaultdict(float)
    for name, (cell, _) in instances.items():
        power = rows[name][4]
        if name in split and row_of.get(name) not in ("hold buffers", "port buffers"):
            for key, weight in split[name].items():
                table[key]["logic"] += power * weight
                counts[key] += weight
            continue
        row = row_of[name]
        kind = "logic"
        if cell in macro_mw:
            kind = "macros"
            table[row]["macro fixed"] += fixed[name]
        elif cell.startswith("ICG"):
            kind = "clock gates"
            row = direct_row(name) or row
        elif is_sequential(cell):
            kind = "registers"
        table[row][kind] += power
        counts[row] += 1
    unit_rows = []
    order = ROW_ORDER + sorted(k for k in table if k not in ROW_ORDER)
    grand = sum(sum(v.values()) for v in table.values())
    if abs(grand * 1e3 - total_mw) > 1e-4 * total_mw:
        fail(f"the unit table adds up to {grand * 1e3:.3f} mW, not {total_mw:.3f}")
    for key in order:
        if key not in table:
            continue
        values = table[key]
        total = sum(values.values())
        unit_rows.append([key, fmt(counts[key], 0)] + [fmt(values[c] * 1e3, 2) for c in columns]
                         + [fmt(total * 1e3, 2), fmt(100 * total * 1e3 / total_mw, 1)])
    unit_rows.append(["total", fmt(sum(counts.values()), 0)]
                     + [fmt(sum(v[c] for v in table.values()) * 1e3, 2) for c in columns] + [fmt(total_mw, 2), "100.0"])
    write_tsv(os.path.join(outdir, "units.tsv"), ["unit", "cells", "logic_mw", "registers_mw", "clock_gates_mw", "macros_mw",
                                              "macro_fixed_mw", "total_mw", "percent"], unit_rows)

    # ---------------------------------------------------------------- (c) clock network by unit
    def sink_row(inst):
        row = direct_row(inst)
        return row if row else "unattributed"
    below = collections.defaultdict(collections.Counter)  # net -> sinks by row

    def sinks_below(net, seen):
        if net in below:
            return below[net]
        result = collections.Counter()
        if net in seen:
            return result
        seen.add(net)
        for inst, pin in loads.get(net, []):
            if (inst, pin) in sinks:
                result[sink_row(inst)] += 1
            elif inst in clock_cells or inst in gates:
                for out in outputs[inst]:
                    result.update(sinks_below(out, seen))
        below[net] = result
        return result
    clock = collections.defaultdict(collections.Counter)
    for inst in clock_cells:
        share = collections.Counter()
        for out in outputs[inst]:
            share.update(sinks_below(out, set()))
        norm = sum(share.values())
        power = rows[inst][4]
        if not norm:
            clock["(no sink)"]["tree_mw"] += power
            continue
        for key, weight in share.items():
            clock[key]["tree_mw"] += power * weight / norm
            clock[key]["tree_cells"] += weight / norm
    for gate in gates:
        row = sink_row(gate)
        clock[row]["gates"] += 1
        clock[row]["gates_mw"] += rows[gate][4]
    for (inst, pin), (root, gate) in sinks.items():
        row = sink_row(inst)
        cell = instances[inst][0]
        prefix = "macro" if cell in macro_mw else ("gated" if gate else "ungated")
        clock[row][f"{prefix}_pins"] += 1
        clock[row][f"{prefix}_mw"] += pin_power[(inst, pin)]
    clock_rows = []
    header = ["unit", "tree_cells", "tree_mw", "gates", "gates_mw", "ungated_registers", "ungated_clock_pin_mw",
              "gated_registers", "gated_clock_pin_mw", "macro_clock_pins", "macro_clock_pin_mw", "total_mw"]
    keys = ["tree_cells", "tree_mw", "gates", "gates_mw", "ungated_pins", "ungated_mw", "gated_pins", "gated_mw", "macro_pins", "macro_mw"]
    order = [k for k in ROW_ORDER if k in clock] + sorted(k for k in clock if k not in ROW_ORDER)
    sums_clock = collections.Counter()
    for key in order:
        values = clock[key]
        sums_clock.update(values)
        total = sum(values[k] for k in keys if k.endswith("_mw"))
        clock_rows.append([key] + [fmt(values[k] * (1e3 if k.endswith("_mw") else 1), 2 if k.endswith("_mw") else 0) for k in keys]
                          + [fmt(total * 1e3, 2)])
    total_clock = sum(sums_clock[k] for k in keys if k.endswith("_mw"))
    clock_rows.append(["total"] + [fmt(sums_clock[k] * (1e3 if k.endswith("_mw") else 1), 2 if k.endswith("_mw") else 0) for k in keys]
                      + [fmt(total_clock * 1e3, 2)])
    write_tsv(os.path.join(outdir, "clock.tsv"), header, clock_rows)

    # ---------------------------------------------------------------- (d) hold buffers
    holds = [n for n, r in row_of.items() if r == "hold buffers"]
    std_area = sum(cells[c]["area"] for n, (c, _) in instances.items() if c not in macro_mw and not FILL.match(n))
    hold_by = collections.defaultdict(collections.Counter)
    for name in holds:
        cell = instances[name][0]
        for key, weight in split[name].items():
            hold_by[key]["count"] += weight
            hold_by[key]["area"] += cells[cell]["area"] * weight
            hold_by[key]["power"] += rows[name][4] * weight
    hold_rows = []
    for key in sorted(hold_by, key=lambda k: -hold_by[k]["power"]):
        values = hold_by[key]
        hold_rows.append([key, fmt(values["count"], 0), fmt(values["area"], 1), fmt(100 * values["area"] / std_area, 2),
                          fmt(values["power"] * 1e3, 3)])
    hold_area = sum(cells[instances[n][0]]["area"] for n in holds)
    hold_power = sum(rows[n][4] for n in holds)
    hold_rows.append(["total", fmt(len(holds), 0), fmt(hold_area, 1), fmt(100 * hold_area / std_area, 2), fmt(hold_power * 1e3, 3)])
    write_tsv(os.path.join(outdir, "hold.tsv"), ["unit", "buffers", "area_um2", "percent_of_cell_area", "mw"], hold_rows)

    # ---------------------------------------------------------------- (e) macros
    lags = int(figures["bench_lags"])
    t_sample = figures["period_cvt_clk_ns"]
    per_sample = figures["period_core_clk_ns"] / t_sample          # sample times per core cycle
    updates = 4 / figures["bench_rls_update_interval_cycles"]         # updates per core cycle, four branches
    words = 9 * lags                                                  # words of one branch in one MAC bank
    need = {
        "u_align": ("reads 4/4 + writes 1/4 per bank and sample time", 1.25 * per_sample),
        "u_coef": ("set switches only", 0.0),
        "u_snapshot": ("1 write + 1 read a bank and update", 2 * updates),
        "u_rls": (f"(2 x {words} reads + {words} writes) / 2 copies a bank and update", 1.5 * words * updates),
        "u_rx_fifo:ren_in": ("1 read a sample time", per_sample),
        "u_rx_fifo:wen_in": ("1 write a sample time", per_sample),
        "u_res_fifo:wen_in": ("1 write a sample time", per_sample),
        "u_res_fifo:ren_in": ("1 read a sample time", per_sample),
        "u_fh_fifo:wen_in": ("1 beat per 2 samples, 129 beats per 128", per_sample / 2 * 129 / 128),
        "u_fh_fifo:ren_in": ("1 beat per 2 samples, 129 beats per 128", per_sample / 2 * 129 / 128),
    }
    macro_rows = []
    for name in sorted(macros):
        cell, pins = instances[name]
        top = re.split(r"[.\[]", name, 1)[0]
        family = re.sub(r"\d+$", "", top)
        lib = cells[cell]["pins"]
        clocks = [p for p in pins if lib[p.split("[", 1)[0]]["clock"]]
        for clk in sorted(clocks):
            enable = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}[clk]
            density, _ = act(name, clk)
            root, gate = sinks.get((name, clk), (None, None))
            if root is None:
                fail(f"{name}.{clk}: not reached from a clock port")
            f_pin = f_clock[root]
            _, duty = act(name, enable)
            accesses = duty * f_pin / f_core
            edges = density / f_core
            label, needed = need.get(f"{family}:{enable}", need.get(family, ("", None)))
            energy = clock_pin_energy(cells[cell], slew, clk)
            waste = max(0.0, density / 2 - accesses * f_core) * 2 * energy
            macro_rows.append([name, cell, root, "gated" if gate else "ungated", fmt(edges, 3), fmt(accesses, 3),
                               fmt(needed, 3) if needed is not None else "", label,
                               fmt(density * energy * 1e3, 3), fmt(waste * 1e3, 3)])
    write_tsv(os.path.join(outdir, "macros.tsv"), ["macro", "cell", "clock", "gating", "edges_per_core_cycle",
                                               "accesses_per_core_cycle", "needed_per_core_cycle", "need",
                                               "clock_pin_mw", "edges_without_access_mw"], macro_rows)

    # ---------------------------------------------------------------- (f) register groups
    groups = collections.defaultdict(list)
    for (inst, pin), (root, gate) in sinks.items():
        cell = instances[inst][0]
        if cell in macro_mw:
            continue
        base = re.sub(r"\$.*$", "", inst)
        base = re.sub(r"\[\d+\]$", "", base)
        groups[base].append((inst, pin, root, gate))
    group_rows = []
    for base, members in groups.items():
        root = members[0][2]
        port = activity[root][0]
        f = f_clock.get(root, port / 2)
        every = all(act(i, p)[0] >= 0.99 * port for i, p, _, _ in members)
        if not every:
            continue
        rates = []
        for inst, pin, _, _ in members:
            cell, pins = instances[inst]
            outs = [p for p in pins if cells[cell]["pins"][p.split("[", 1)[0]]["direction"] == "output"]
            # an unconnected output (an unused spare flop) changes nothing
            rates.append(max([act(inst, p)[0] for p in outs] or [0.0]) / f)
        if max(rates) > args.few:
            continue
        power = sum(pin_power[(i, p)] for i, p, _, _ in members)
        gated = sum(1 for m in members if m[3])
        group_rows.append((power, [base, root, len(members), "gated" if gated == len(members) else ("ungated" if not gated else "mixed"),
                                   fmt(max(rates), 4), fmt(min(1.0, sum(rates)), 4), fmt(power * 1e3, 3)]))
    group_rows.sort(key=lambda x: -x[0])
    wasted = sum(p for p, _ in group_rows)
    write_tsv(os.path.join(outdir, "idle_registers.tsv"), ["group", "clock", "bits", "gating", "most_active_bit_toggles_per_cycle",
                                                         "change_share_upper_bound", "clock_pin_mw"], [r for _, r in group_rows])

    # ---------------------------------------------------------------- rst fragment
    rst.append(rst_table("Sign-off's groups", ["group", "mW", "%"],
                         [[k, fmt(figures[f"{k}_power_mw"]), fmt(100 * figures[f"{k}_power_mw"] / total_mw, 1)] for k in group_keys]
                         + [["total", fmt(total_mw), "100.0"]]))
    rst.append(rst_table("Units", ["unit", "cells", "logic", "registers", "clock gates", "macros", "macro fixed", "mW", "%"],
                         unit_rows))
    rst.append(rst_table("Clock network by unit (mW)", ["unit", "tree cells", "tree", "gates", "gates mW", "ungated regs",
                                                        "ungated pins", "gated regs", "gated pins", "macro pins", "macro pin mW", "mW"],
                         clock_rows))
    rst.append(rst_table("Hold buffers", ["unit", "buffers", "area um2", "% of cell area", "mW"], hold_rows))
    rst.append(rst_table("Macros", ["macro", "cell", "clock", "gating", "edges", "accesses", "need", "need from", "clock mW",
                                    "idle edges mW"], macro_rows))
    rst.append(rst_table(f"Register groups clocked on every edge, no bit toggling in more than {args.few:.0%} of cycles",
                         ["group", "clock", "bits", "gating", "busiest bit", "change share at most", "clock-pin mW"],
                         [r for _, r in group_rows[:args.top]]))
    with open(os.path.join(outdir, "power_breakdown.rst"), "w") as handle:
        handle.write("\n".join(rst))

    write_tsv(os.path.join(outdir, "unattributed.tsv"), ["instance", "cell", "total_mw"],
              [[n, instances[n][0], f"{rows[n][4] * 1e3:.6f}"] for n in sorted(unresolved)])
    summary = [
        ("power_mw", fmt(total_mw, 3)),
        ("instances", len(instances)),
        ("anonymous_cells_attributed", len(anon_set)),
        ("anonymous_cells_unresolved", len(unresolved)),
        ("anonymous_cells_unresolved_mw", fmt(sum(rows[n][4] for n in unresolved) * 1e3, 4)),
        ("clock_sinks", len(sinks)),
        ("clock_tree_cells", len(clock_cells)),
        ("clock_gates", len(gates)),
        ("register_clock_pin_mw", fmt((sums_clock["ungated_mw"] + sums_clock["gated_mw"]) * 1e3, 3)),
        ("clock_slew_ps", slew),
        ("quiet_flops_checked", len(ratios)),
        ("quiet_flops_estimate_over_signoff_median", fmt(ratios[len(ratios) // 2], 3) if ratios else ""),
        ("idle_register_groups", len(group_rows)),
        ("idle_register_groups_clock_pin_mw", fmt(wasted * 1e3, 3)),
        ("hold_buffers", len(holds)),
        ("standard_cell_area_um2", fmt(std_area, 1)),
    ]
    write_tsv(os.path.join(outdir, "summary.tsv"), ["item", "value"], summary)
    for key, value in summary:
        print(f"{key}\t{value}")
    print(f"POWER BREAKDOWN written to {outdir}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"POWER BREAKDOWN FAIL: {error}", file=sys.stderr)
        sys.exit(1)
    except (OSError, KeyError, ValueError, ZeroDivisionError) as error:
        print(f"POWER BREAKDOWN FAIL: {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(1)
