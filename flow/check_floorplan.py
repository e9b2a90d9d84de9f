#!/usr/bin/env python3
"""Hold the placed design and the flow settings to the floorplan and scan plan."""

import argparse
import re
import sys

FUNCTIONAL_CLOCKS = ("core_clk", "cvt_clk", "fh_clk")
PIN_SIDES = (
    (("rx_*", "res_*", "cvt_clk", "cvt_rst_n"), "west"),
    (("fh_*",), "south"),
    (("core_clk", "core_rst_n", "scan_*"), "north"),
)
BUFFERS = re.compile(r"^(BUF|INV|HB)")


def read_settings(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^\s*([A-Z_]+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    """Size, class and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = words[1]
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": []}
    text = open(path).read()
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(v) for v in die.groups())

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][name] = (master, int(x), int(y), orient)
        elif entry.strip():
            name, master = entry.split()[1:3]
            design["components"][name] = (master, None, None, None)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not match or re.search(r"USE\s+(POWER|GROUND)", entry):
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
        design["pins"][match.group(1)] = {
            "at": (int(place.group(1)), int(place.group(2))) if place else None,
            "direction": direction.group(1) if direction else "",
        }

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for entry in (section.group(1).split(";\n") if section else []):
        match = re.search(r"-\s+(\S+)", entry)
        if match:
            head = entry.split("+")[0]
            design["nets"][match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not rect:
            continue
        layer = re.search(r"-\s+LAYER\s+(\S+)", entry)
        kind = layer.group(1) if layer else ("PLACEMENT" if "PLACEMENT" in entry else "")
        design["blockages"].append((kind, tuple(int(v) for v in rect.groups())))
    return design


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def synthesized_area(netlist, masters):
    area = 0.0
    for match in re.finditer(r"^\s*([A-Za-z]\w*)\s+(?:\\\S+|\w+)\s*\(", open(netlist).read(), re.M):
        master = masters.get(match.group(1))
        if master and master["class"] != "BLOCK":
            area += master["size"][0] * master["size"][1]
    return area


def matches(name, patterns):
    return any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in patterns)


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        for net, terms in design["nets"].items():
            for term in terms:
                self.net_of[term] = net
        self.sources_of = {}

    def master(self, component):
        return self.masters[self.design["components"][component][0]]

    def direction(self, component, pin):
        return self.master(component)["pins"].get(pin, "")

    def driver(self, net):
        for component, pin in self.design["nets"].get(net, []):
            if component == "PIN":
                if self.design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
            elif self.direction(component, pin) == "OUTPUT":
                return (component, pin)
        return None

    def loads(self, net):
        """Inputs and output ports on a net, seen through buffers and inverters."""
        found, pending, seen = [], [net], set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for component, pin in self.design["nets"].get(net, []):
                if component == "PIN":
                    if self.design["pins"].get(pin, {}).get("direction") == "OUTPUT":
                        found.append((component, pin))
                elif self.direction(component, pin) == "INPUT":
                    if BUFFERS.match(self.design["components"][component][0]):
                        outputs = [p for p, d in self.master(component)["pins"].items() if d == "OUTPUT"]
                        pending.extend(self.net_of[(component, p)] for p in outputs if (component, p) in self.net_of)
                    else:
                        found.append((component, pin))
        return found

    def sources(self, net):
        """Input ports behind a net through combinational cells; a clock gate passes only CLK."""
        if net in self.sources_of:
            return self.sources_of[net]
        self.sources_of[net] = set()
        found = set()
        source = self.driver(net)
        if source and source[0] == "PIN":
            found.add(source[1])
        elif source:
            component = source[0]
            master = self.design["components"][component][0]
            if master.startswith("ICG"):
                inputs = ["CLK"]
            elif re.match(r"^(SDF|DFF|DHL|DLL)", master):
                inputs = []
            else:
                inputs = [p for p, d in self.master(component)["pins"].items() if d == "INPUT"]
            for pin in inputs:
                if (component, pin) in self.net_of:
                    found |= self.sources(self.net_of[(component, pin)])
        self.sources_of[net] = found
        return found

    def domain(self, flop):
        net = self.net_of.get((flop, "CLK"))
        clocks = sorted(self.sources(net) & set(FUNCTIONAL_CLOCKS)) if net else []
        return clocks[0] if len(clocks) == 1 else "/".join(clocks) or "none"

    def data_source(self, flop):
        net = self.net_of.get((flop, "D"))
        for _ in range(8):
            source = self.driver(net) if net else None
            if not source or source[0] == "PIN" or not BUFFERS.match(self.design["components"][source[0]][0]):
                return source
            inputs = [p for p, d in self.master(source[0])["pins"].items() if d == "INPUT"]
            net = self.net_of.get((source[0], inputs[0]))
        return None


def check_scan(design, masters, settings, errors):
    netlist = Netlist(design, masters)
    flops = [c for c, (m, *_rest) in design["components"].items() if m.startswith("SDF")]
    chains = int(settings["SCAN_CHAINS"])
    core_chains = int(settings["SCAN_CORE_CHAINS"])
    expected = ["core_clk"] * core_chains + ["cvt_clk", "fh_clk"]
    stitched = set()
    for index in range(chains):
        start = f"scan_in[{index}]"
        net = netlist.net_of.get(("PIN", start))
        if net is None:
            errors.append(f"scan chain {index}: scan_in[{index}] drives nothing")
            continue
        chain = []
        while True:
            ends = [t for t in netlist.loads(net) if t[1] == "SI" or (t[0] == "PIN" and t[1].startswith("scan_out"))]
            if len(ends) != 1:
                errors.append(f"scan chain {index}: {len(ends)} successors after {chain[-1] if chain else start}")
                break
            component, pin = ends[0]
            if component == "PIN":
                if pin != f"scan_out[{index}]":
                    errors.append(f"scan chain {index}: ends at {pin}")
                break
            if component in stitched or len(chain) > len(flops):
                errors.append(f"scan chain {index}: loops at {component}")
                break
            chain.append(component)
            stitched.add(component)
            net = netlist.net_of.get((component, "QN"))
            if net is None:
                errors.append(f"scan chain {index}: {component} has no QN net")
                break
        domains = {netlist.domain(flop) for flop in chain}
        if domains != {expected[index]}:
            errors.append(f"scan chain {index}: clocks {sorted(domains)}, only {expected[index]} allowed")
        if chain:
            source = netlist.data_source(chain[-1])
            if source and source[0] == "PIN" and source[1].endswith("_rst_n"):
                errors.append(f"scan chain {index}: ends on reset synchronizer stage {chain[-1]}")
            elif source and source[0] in design["components"] and \
                    design["components"][source[0]][0].startswith("SDF") and \
                    netlist.domain(source[0]) != netlist.domain(chain[-1]):
                errors.append(f"scan chain {index}: ends on synchronizer stage {chain[-1]}")
        print(f"scan chain {index:2d}: {len(chain):5d} flops, {', '.join(sorted(domains))}")
    missing = len(flops) - len(stitched)
    if missing:
        errors.append(f"scan: {missing} of {len(flops)} scan flops are on no chain")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the cell area")
    parser.add_argument("--config", required=True, help="flow settings (make syntax)")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = read_settings(args.config)
    masters = read_lefs(args.lef)
    design = read_def(args.def_file)
    errors = []
    scale = design["units"]

    # routing layers in the settings
    top = re.fullmatch(r"M(\d+)", settings.get("MAX_ROUTING_LAYER", ""))
    if not top or int(top.group(1)) > 7:
        errors.append(f"settings: MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')!r}, signals route on M7 at most")

    # core and keep-out
    margin = round(float(settings["CORE_MARGIN"]) * scale)
    die = design["die"]
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    size = round(float(settings["KEEPOUT_SIZE"]) * scale)
    keepout = (core[2] - size, core[3] - size, core[2], core[3])
    placement = [box for kind, box in design["blockages"] if kind == "PLACEMENT"]
    if not any(covers(box, keepout) for box in placement):
        errors.append("keep-out: no placement blockage covers the north-east corner")
    for layer in range(1, 10):
        if not any(kind == f"M{layer}" and covers(box, keepout) for kind, box in design["blockages"]):
            errors.append(f"keep-out: no routing obstruction on M{layer}")

    macro_area = 0.0
    for name, (master, x, y, orient) in design["components"].items():
        if x is None:
            errors.append(f"placement: {name} is not placed")
            continue
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + round(width * scale), y + round(height * scale))
        if overlap(box, keepout):
            errors.append(f"keep-out: {name} ({master}) lies inside it")
        if masters[master]["class"] == "BLOCK":
            macro_area += masters[master]["size"][0] * masters[master]["size"][1]
            if orient not in ("N", "FN"):
                errors.append(f"macro {name}: orientation {orient}, only R0 (N) and MY (FN) allowed")

    # outline as frozen, and the utilization that results
    cell_area = synthesized_area(args.netlist, masters)
    free_area = ((core[2] - core[0]) * (core[3] - core[1]) - size * size) / scale / scale
    utilization = 100.0 * (cell_area + macro_area) / free_area
    width = (core[2] - core[0]) / scale
    height = (core[3] - core[1]) / scale
    print(f"outline: core {width:.3f} x {height:.3f} um, die {(die[2] - die[0]) / scale:.3f} x {(die[3] - die[1]) / scale:.3f} um")
    derived = float(settings["OUTLINE_UTILIZATION"])
    print(f"utilization: ({cell_area:.1f} + {macro_area:.1f}) um2 / {free_area:.1f} um2 = {utilization:.2f}%,"
          f" against the {derived:g}% at which the outline was derived")
    frozen = (float(settings["CORE_WIDTH"]), float(settings["CORE_HEIGHT"]))
    if abs(width - frozen[0]) > 0.0005 or abs(height - frozen[1]) > 0.0005:
        errors.append(f"outline: core {width:.3f} x {height:.3f} um, frozen at {frozen[0]:.3f} x {frozen[1]:.3f}")
    if abs(width / height - 1.5) > 0.02:
        errors.append(f"outline: core {width:.3f} x {height:.3f} um is not 3:2")

    # pins by side
    for name, pin in design["pins"].items():
        plain = name.replace("\\", "")
        sides = [side for patterns, side in PIN_SIDES if matches(plain, patterns)]
        if not sides:
            errors.append(f"pin {plain}: no side planned")
            continue
        if pin["at"] is None:
            errors.append(f"pin {plain}: not placed")
            continue
        x, y = pin["at"]
        distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distance, key=distance.get)
        if side != sides[0]:
            errors.append(f"pin {plain}: on the {side} edge, planned {sides[0]}")
        elif side == "north" and x > keepout[0]:
            errors.append(f"pin {plain}: over the keep-out")

    check_scan(design, masters, settings, errors)

    for error in errors:
        print(f"FAIL {error}")
    if errors:
        print(f"check_floorplan: {len(errors)} misses")
        return 1
    print("check_floorplan: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
