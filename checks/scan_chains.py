#!/usr/bin/env python3
import argparse
import re
from collections import defaultdict

from handoff_ports import netlist_ports
from layout import CheckError, fail, open_text

NAME = "scan_chains"

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--scan-in", default="scan_in")
parser.add_argument("--scan-out", default="scan_out")
parser.add_argument("--out", required=True, help="chain list: chain, length, first, last, clock, inverting")
args = parser.parse_args()

STATEMENT = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def passes(cell):
    """Buffers and inverters, which a chain or a clock may pass through; True for an inverter."""
    if cell.startswith(("BUF", "HB")):
        return False
    if cell.startswith("INV"):
        return True
    return None


try:
    with open_text(args.netlist) as netlist:
        text = netlist.read()
    start = re.search(rf"^module\s+{re.escape(args.top)}\b", text, re.M)
    if not start:
        raise CheckError(f"{args.netlist}: no module {args.top}")
    body = text[start.end():text.index("endmodule", start.end())]

    cells = {}
    loads = defaultdict(list)
    drivers = {}
    for match in STATEMENT.finditer(body):
        cell, instance, connections = match.group(1), plain(match.group(2)), match.group(3)
        if cell in ("input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(connections)}
        cells[instance] = (cell, pins)
        for pin, net in pins.items():
            if pin in ("A", "SI"):
                loads[net].append((instance, pin))
            elif pin in ("Y", "GCLK"):
                drivers[net] = instance
    # a port may take its net by an assign
    ports = {}
    for port, net in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\\\S+|\S+?)\s*;", body, re.M):
        ports[plain(net)] = port

    def next_stop(net):
        """The scan input or scan output that a net reaches through buffers and inverters, and the inversions."""
        found = []
        origin = net
        pending = [(net, 0)]
        while pending:
            net, inversions = pending.pop()
            port = ports.get(net, net)
            if re.fullmatch(rf"{args.scan_out}\[\d+\]", port):
                found.append((port, inversions))
            for instance, pin in loads.get(net, []):
                cell, pins = cells[instance]
                if pin == "SI":
                    found.append((instance, inversions))
                elif passes(cell) is not None and "Y" in pins:
                    pending.append((pins["Y"], inversions + passes(cell)))
        if len(found) != 1:
            raise CheckError(f"net {origin} reaches {len(found)} scan inputs or outputs: {[stop for stop, _ in found][:4]}")
        return found[0]

    def clock_of(instance):
        net = cells[instance][1].get("CLK")
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                raise CheckError(f"clock of {instance} ends at net {net}")
            match = re.match(r"u_(\w+)_clk_mux\.", driver)
            if match:
                return f"{match.group(1)}_clk"
            # through buffers on A and clock gates on CLK
            pins = cells[driver][1]
            net = pins.get("A", pins.get("CLK"))
        raise CheckError(f"clock of {instance} passes over 64 buffers")

    widths = {name: width for _, width, name in netlist_ports(args.netlist, args.top)}
    match = re.fullmatch(r"\[(\d+):(\d+)\]", widths.get(args.scan_in, ""))
    if not match:
        raise CheckError(f"{args.netlist}: no bus {args.scan_in}")
    chains = range(min(map(int, match.groups())), max(map(int, match.groups())) + 1)

    rows = []
    on_chain = set()
    for chain in chains:
        stop, inversions = next_stop(f"{args.scan_in}[{chain}]")
        flops = []
        while stop in cells:
            if stop in on_chain:
                raise CheckError(f"{stop} is on two chains or a loop")
            on_chain.add(stop)
            flops.append(stop)
            stop, more = next_stop(cells[stop][1]["QN"])
            inversions += more + 1
        if stop != f"{args.scan_out}[{chain}]" or not flops:
            raise CheckError(f"chain {chain} from {args.scan_in}[{chain}] ends at {stop} after {len(flops)} flops")
        clocks = sorted({clock_of(flop) for flop in flops})
        if len(clocks) != 1:
            raise CheckError(f"chain {chain} mixes the clocks {clocks}")
        rows.append((chain, len(flops), flops[0], flops[-1], clocks[0], "yes" if inversions % 2 else "no"))

    flops = {instance for instance, (cell, pins) in cells.items() if "SI" in pins and "QN" in pins}
    if flops - on_chain:
        raise CheckError(f"{len(flops - on_chain)} scan flops on no chain, first {sorted(flops - on_chain)[0]}")
except (CheckError, OSError, ValueError, KeyError) as error:
    fail(NAME, str(error))

with open(args.out, "w") as out:
    out.write("chain\tlength\tfirst\tlast\tclock\tinverting\n")
    for row in rows:
        out.write("\t".join(str(value) for value in row) + "\n")
print(f"{NAME}: {len(rows)} chains, {sum(row[1] for row in rows)} scan flops, "
      f"lengths {min(row[1] for row in rows)} to {max(row[1] for row in rows)}, written to {args.out}")
